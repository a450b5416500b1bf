# Marten-CORR constraints for the modes func and shift (times in ps, loads in fF)

# The mode comes from SIGNOFF_MODE. The flow reads this file without it, times the functional clocks and
# leaves scan_en and test_mode free, so that shift paths are repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "marten_corr.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set lane_period 10000
    set ahb_period 10000
} else {
    set core_period 833
    set lane_period 3333
    set ahb_period 2500
}
set lane_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane_clock $lane_clocks {
    create_clock -name $lane_clock -period $lane_period [get_ports $lane_clock]
}
create_clock -name hclk -period $ahb_period [get_ports hclk]

foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {round(0.03 * [get_property $clock period])}] $clock
    set_clock_uncertainty -hold 8 $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode: scan shift off and clock gates under their enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift: every flop takes scan_in, every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock direction minimum maximum ports} {
    set outside [at_mean_arrival $clock]
    if {$direction eq "in"} {
        set_input_delay {*}$outside -min $minimum $ports
        set_input_delay {*}$outside -max $maximum $ports
    } else {
        set_output_delay {*}$outside -min $minimum $ports
        set_output_delay {*}$outside -max $maximum $ports
    }
}

set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set stream_outputs [get_ports {det_tvalid det_tdata* det_tlast}]
set scan_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    rx0_clk rx1_clk rx2_clk rx3_clk hclk}

if {$mode eq "shift"} {
    # Scan shift: 3.0 ns on every port of every clock
    foreach lane_clock $lane_clocks {
        set lane [string range $lane_clock 2 2]
        port_budget $lane_clock in 0 3000 [get_ports rx${lane}_data*]
    }
    port_budget core_clk in 0 3000 [get_ports {period_strobe det_tready}]
    port_budget core_clk out 0 3000 $stream_outputs
    port_budget hclk in 0 3000 $ahb_inputs
    port_budget hclk out 0 3000 $ahb_outputs
    foreach clock $scan_clocks chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        port_budget $clock in 0 3000 [get_ports "scan_in\[$chain\]"]
        port_budget $clock out 0 3000 [get_ports "scan_out\[$chain\]"]
    }
} else {
    # Lanes, launched on the rising edge of their own clock
    foreach lane_clock $lane_clocks {
        set lane [string range $lane_clock 2 2]
        port_budget $lane_clock in 400 1300 [get_ports rx${lane}_data*]
    }

    # Period strobe and detection stream
    port_budget core_clk in 0 420 [get_ports period_strobe]
    port_budget core_clk in 0 400 [get_ports det_tready]
    port_budget core_clk out 0 400 $stream_outputs

    # AHB-Lite, with hresetn deasserted synchronously
    port_budget hclk in 0 1100 $ahb_inputs
    port_budget hclk out 0 1100 $ahb_outputs

    # Scan ports carry no data in func and get a fifth of their chain's period
    foreach clock $scan_clocks chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        set share [expr {round(0.2 * [get_property [get_clocks $clock] period])}]
        port_budget $clock in 0 $share [get_ports "scan_in\[$chain\]"]
        port_budget $clock out 0 $share [get_ports "scan_out\[$chain\]"]
    }
}

if {$mode eq "flow"} {
    port_budget core_clk in 0 200 [get_ports {scan_en test_mode}]

    # Both sign-off modes hold scan_en and test_mode by case analysis, so the flow only repairs their
    # slew and capacitance and keeps their long nets out of the timing-driven placement
    set_false_path -from [get_ports {scan_en test_mode}]
}

# Clock-domain crossings
foreach lane_clock $lane_clocks {
    # Write pointer, alignment, reset state and status toggles enter core synchronizers
    set_max_delay 700 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks core_clk]
    # Asynchronous crossing, so no hold relation
    set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks core_clk]
    # Read pointer enters the lane synchronizers
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clock]
    # Asynchronous crossing, so no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clock]
}

# Register link request and payload, held stable while the synchronized request is seen
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Asynchronous crossing, so no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge, read data and core reset status back to the AHB side
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous crossing, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Gray pointers: each bus is held to 250 ps so that its bits arrive within 150 ps of each other
set gray_first_stages [get_pins -quiet {*g_rptr_sync*u_sync.stage1*/D *g_wptr_sync*u_sync.stage1*/D}]
set_max_delay 250 -ignore_clock_latency -to $gray_first_stages

# Asynchronous resets go straight into their two-flop synchronizers. Each gets its own domain's clock so
# that the timer sees its path, which the maximum delay then bounds.
port_budget core_clk in 0 0 [get_ports core_rst_n]
foreach lane_clock $lane_clocks {
    set lane [string range $lane_clock 2 2]
    port_budget $lane_clock in 0 0 [get_ports rx${lane}_rst_n]
}
set async_resets [get_ports {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
# Asynchronous inputs, bounded in place of a clock relation
set_max_delay 700 -ignore_clock_latency -from $async_resets
# Asynchronous inputs, so no hold relation
set_false_path -hold -from $async_resets
