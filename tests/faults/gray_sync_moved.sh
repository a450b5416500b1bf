# Deliberate test fault: the first synchronizer flop of one Gray write-pointer bit is moved far from its source
#   bash tests/faults/gray_sync_moved.sh IN_ODB OUT_ODB   (OUT_ODB under build/, or IN_ODB itself)
# Lane 0, bit 3, moved to the corner of the core farthest from the cell that drives its D pin, so that its
# wire runs across the die whatever the placement. The Gray-bus check sees the move with
# placement-estimated parasitics (no SPEF); an extracted SPEF still holds the old wire.
set -euo pipefail
input=$1
output=$2
case $(realpath -m "$output") in
    "$(realpath -m build)"/*) ;;
    *) echo "gray_sync_moved: $output is not under build/"; exit 2 ;;
esac
[ -r "$input" ] || { echo "gray_sync_moved: no database $input"; exit 2; }
mkdir -p "$(dirname "$output")"

FAULT_IN=$input FAULT_OUT=$output openroad -exit -no_init -threads 1 <(cat <<'TCL'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved ""
foreach inst [$block getInsts] {
    if {[regexp {^u_front\.g_lane\\?\[0\\?\]\.u_read\.g_wptr_sync\\?\[3\\?\]\.u_sync\.stage1} [$inst getName]]} {
        set moved $inst
    }
}
if {$moved eq ""} {
    puts "gray_sync_moved: no first stage of lane 0 write pointer bit 3"
    exit 1
}
set net [[$moved findITerm D] getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    puts "gray_sync_moved: no driver of [$net getName]"
    exit 1
}
lassign [$driver getLocation] dx dy
set core [$block getCoreArea]
set margin [expr {10 * $dbu}]
set width [[$moved getMaster] getWidth]
set height [[$moved getMaster] getHeight]
set best -1
foreach cx [list [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin - $width}]] {
    foreach cy [list [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin - $height}]] {
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $best} {
            set best $distance
            set nx $cx
            set ny $cy
        }
    }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $nx $ny
puts [format "gray_sync_moved: %s from (%.2f, %.2f) to (%.2f, %.2f) um, %.0f um from its driver %s" [$moved getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}] \
    [expr {double($best) / $dbu}] [$driver getName]]
write_db $::env(FAULT_OUT)
TCL
)
