# Deliberate test fault: the reset assignment of lane_latency is removed from a copy of the RTL
#   bash tests/faults/reset_latency_dropped.sh IN_RTL_DIR OUT_RTL_DIR   (OUT_RTL_DIR under build/, or IN_RTL_DIR itself)
# LANE_LATENCY then holds X until the first marked word reaches lag zero, and a read of it carries X on
# hrdata while every control output stays known.
set -euo pipefail
input=$1
output=$2
case $(realpath -m "$output") in
    "$(realpath -m build)"/*) ;;
    "$(realpath -m "$input")") ;;
    *) echo "reset_latency_dropped: $output is not under build/"; exit 2 ;;
esac
[ -r "$input/mc_core_regs.v" ] || { echo "reset_latency_dropped: no $input/mc_core_regs.v"; exit 2; }
if [ "$(realpath -m "$output")" != "$(realpath -m "$input")" ]; then
    mkdir -p "$output"
    cp "$input"/*.v "$output"/
fi

line="            lane_latency <= 8'd0;"
[ "$(grep -c -x -F "$line" "$output/mc_core_regs.v")" -eq 1 ] \
    || { echo "reset_latency_dropped: reset assignment of lane_latency not found once"; exit 1; }
grep -v -x -F "$line" "$output/mc_core_regs.v" > "$output/mc_core_regs.v.new"
mv "$output/mc_core_regs.v.new" "$output/mc_core_regs.v"
echo "reset_latency_dropped: $output/mc_core_regs.v has no reset assignment of lane_latency"
