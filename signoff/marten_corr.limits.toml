# Marten-CORR targets: ASAP7, setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the planned 125,000 at LAGS = 40
cells = 250000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
# Added to the SRAM power that the kit's Liberty gives at the workload, so the IR analysis
# counts more SRAM current than these figures alone
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_32x46 = 1.0

[timing]
max_delay_ns = 0.7

# Clocks: setup uncertainty 3% of the period, hold 8 ps

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Ports: budgets count from the mean clock arrival at the registers' clock pins

[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [0.40, 1.30]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "period_strobe"
modes = ["func"]
input_ns = [0.0, 0.42]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "det_t*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, report and lane latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_report_latency_cycles"
max = 32768

[[goal]]
figure = "bench_lane_latency_cycles"
max = 40

[[goal]]
figure = "bench_lane_latency_spread_cycles"
max = 0

# Outline at RTL freeze: 2:1 and long east-west, 50% utilization of the frozen netlist

[[goal]]
figure = "die_area_um2"
min = 47500
max = 49500

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.95
max = 2.05
