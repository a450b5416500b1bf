# Floorplan of marten_corr: outline, macros, pins, taps and power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage $stage_dir/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops first, so that the outline counts their area
scan_swap_flops

# Outline: 2:1, 50% utilization counting macros, width on the 2.16 um strap pitch
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {2.16 * ceil(sqrt(2.0 * ($cell_area + $macro_area) / 0.50) / 2.16)}]
set core_height [expr {$core_width / 2.0}]
set margin 1.08
utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set quarter [expr {$core_height / 4.0}]

# Bands from west to east, scaled from the 250 um plan
set band_scale [expr {$core_width / 250.0}]
set front_band [expr {$core_left + 20.0 * $band_scale}]
set bank_band [expr {$core_left + 40.0 * $band_scale}]
set buffer_band [expr {$core_left + 150.0 * $band_scale}]

proc macro_by_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Elastic buffers: lane N in quarter N from the north, flush west, pins facing east towards the core
set lane_macros [macro_by_master fakeregfile_32x46]
if {[llength $lane_macros] != 4} {
    error "floorplan: expected 4 elastic buffers, found [llength $lane_macros]"
}
foreach inst $lane_macros {
    if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
        error "floorplan: no lane index in [$inst getName]"
    }
    set y [expr {$core_top - ($lane + 1) * $quarter + 2.0}]
    place_at $inst $core_left $y MY
    set lane_macro_top($lane) [expr {$y + 16.8}]
}

# Code SRAM on the centre line of the front band, pins facing the bank
set code_macros [macro_by_master fakeram7_256x32]
if {[llength $code_macros] != 1} {
    error "floorplan: expected 1 code SRAM, found [llength $code_macros]"
}
set code_x [expr {0.5 * ($front_band + $bank_band) - 4.18}]
place_at [lindex $code_macros 0] $code_x [expr {$core_bottom + 0.5 * $core_height - 21.0}] MY

# Period buffer: back-to-back pairs (R0 then MY) flush with the north and south edges, so that each
# pin edge faces a channel of at least 8 um; the first four by name go north
set buffer_macros [macro_by_master fakeram_256x64]
if {[llength $buffer_macros] != 8} {
    error "floorplan: expected 8 period-buffer SRAMs, found [llength $buffer_macros]"
}
set pair_width [expr {2 * 16.72}]
set east_pair_x [expr {$core_right - 8.0 - $pair_width}]
set west_pair_x [expr {$east_pair_x - 16.0 - $pair_width}]
if {$west_pair_x < $buffer_band} {
    error "floorplan: period buffer does not fit east of the bank"
}
foreach inst $buffer_macros slot {0 1 2 3 0 1 2 3} row {north north north north south south south south} {
    set x [expr {($slot < 2 ? $west_pair_x : $east_pair_x) + ($slot % 2) * 16.72}]
    # place_macro rounds to a 48 nm grid, so the north row starts one step lower to stay inside the core
    set y [expr {$row eq "north" ? $core_top - 42.0 - 0.048 : $core_bottom}]
    place_at $inst $x $y [expr {$slot % 2 ? "MY" : "R0"}]
}

foreach inst [concat $lane_macros $code_macros $buffer_macros] {
    $inst setPlacementStatus FIRM
}

# Pins by edge: lanes west, AHB, strobe and core north, detections east, test south
proc edge_region {edge from to} {
    return "$edge:[format %.2f $from]-[format %.2f $to]"
}

for {set lane 0} {$lane < 4} {incr lane} {
    set low [expr {$lane_macro_top($lane) + 1.0}]
    set high [expr {$core_top - $lane * $quarter - 1.0}]
    set_io_pin_constraint -region [edge_region left $low $high] -pin_names "rx${lane}_clk rx${lane}_rst_n"
    set lane_pins {}
    for {set index 41} {$index >= 0} {incr index -1} {
        lappend lane_pins "rx${lane}_data\[$index\]"
    }
    set_io_pin_constraint -region [edge_region left $low $high] -group -order -pin_names $lane_pins
}

set centre [expr {$core_left + 0.5 * $core_width}]
set_io_pin_constraint -region [edge_region top [expr {$centre - 2.0}] [expr {$centre + 2.0}]] \
    -pin_names {core_clk core_rst_n period_strobe}
set ahb_pins {}
foreach port [$block getBTerms] {
    if {[regexp {^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hburst|hwdata|hready|hreadyout|hrdata|hresp)(\[|$)} [$port getName]]} {
        lappend ahb_pins [$port getName]
    }
}
set_io_pin_constraint -region [edge_region top [expr {$centre - 40.0}] [expr {$centre + 40.0}]] -pin_names $ahb_pins

set stream_pins {det_tvalid det_tlast det_tready}
for {set index 63} {$index >= 0} {incr index -1} {
    lappend stream_pins "det_tdata\[$index\]"
}
set_io_pin_constraint -region [edge_region right [expr {$core_bottom + 44.0}] [expr {$core_top - 44.0}]] \
    -group -order -pin_names $stream_pins

set test_pins {scan_en test_mode}
for {set index 0} {$index < 16} {incr index} {
    lappend test_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -region [edge_region bottom $core_left [expr {$buffer_band - 10.0}]] -pin_names $test_pins

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks -corner_avoidance 2

# Taps, with rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Power grid
source $::env(FLOW_DIR)/power_grid.tcl

# Keep-outs: no standard cell within 2 um of a macro
foreach inst [concat $lane_macros $code_macros $buffer_macros] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - 2 * $dbu)}] [expr {max([$core yMin], [$box yMin] - 2 * $dbu)}] \
        [expr {min([$core xMax], [$box xMax] + 2 * $dbu)}] [expr {min([$core yMax], [$box yMax] + 2 * $dbu)}]
}

report_stage floorplan
write_db $stage_dir/2_floorplan.odb
