# Deliberate test fault: the detection stream's per-dwell counts lose their reset in a copy of the RTL
#   bash tests/faults/reset_dwell_counts_dropped.sh IN_RTL_DIR OUT_RTL_DIR   (OUT_RTL_DIR under build/, or IN_RTL_DIR itself)
# dwell_delivered and dwell_dropped are then cleared only by a summary, which takes their X into the
# first dwell's summary words on det_tdata while det_tvalid and det_tlast stay known.
set -euo pipefail
input=$1
output=$2
case $(realpath -m "$output") in
    "$(realpath -m build)"/*) ;;
    "$(realpath -m "$input")") ;;
    *) echo "reset_dwell_counts_dropped: $output is not under build/"; exit 2 ;;
esac
[ -r "$input/mc_det_stream.v" ] || { echo "reset_dwell_counts_dropped: no $input/mc_det_stream.v"; exit 2; }
if [ "$(realpath -m "$output")" != "$(realpath -m "$input")" ]; then
    mkdir -p "$output"
    cp "$input"/*.v "$output"/
fi

line="        if (rst || summary_valid) begin"
[ "$(grep -c -x -F "$line" "$output/mc_det_stream.v")" -eq 1 ] \
    || { echo "reset_dwell_counts_dropped: reset of the dwell counts not found once"; exit 1; }
sed -i "s/^        if (rst || summary_valid) begin\$/        if (summary_valid) begin/" "$output/mc_det_stream.v"
echo "reset_dwell_counts_dropped: $output/mc_det_stream.v clears the dwell counts only at a summary"
