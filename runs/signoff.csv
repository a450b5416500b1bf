name,figure,value
marten_corr,bench_acquisition_dwells_to_centre,6
marten_corr,bench_cycles,112377
marten_corr,bench_lane_latency_cycles,32.93
marten_corr,bench_lane_latency_spread_cycles,0
marten_corr,bench_report_latency_cycles,3715
marten_corr,bench_samples_per_cycle,1
marten_corr,cell_area_um2,18142.3
marten_corr,core_area_um2,47703.4
marten_corr,die_area_um2,48708.9
marten_corr,die_aspect_ratio,1.98621
marten_corr,excepted_endpoints,688
marten_corr,exceptions,15
marten_corr,hold_slack_ns,0.009372
marten_corr,max_delays_ns,0.95
marten_corr,period_ns,0.833
marten_corr,power_mw,126.751
marten_corr,setup_slack_ns,0.014005
marten_corr,synth_cells,123967
marten_corr,timed_endpoints,77722
marten_corr,wire_length_um,862064
marten_corr-eco1,bench_acquisition_dwells_to_centre,6
marten_corr-eco1,bench_cycles,112377
marten_corr-eco1,bench_lane_latency_cycles,32.93
marten_corr-eco1,bench_lane_latency_spread_cycles,0
marten_corr-eco1,bench_report_latency_cycles,3715
marten_corr-eco1,bench_samples_per_cycle,1
marten_corr-eco1,cell_area_um2,17768.3
marten_corr-eco1,core_area_um2,48372.9
marten_corr-eco1,die_area_um2,49385.4
marten_corr-eco1,die_aspect_ratio,1.9863
marten_corr-eco1,excepted_endpoints,672
marten_corr-eco1,exceptions,15
marten_corr-eco1,hold_slack_ns,0.007622
marten_corr-eco1,max_delays_ns,0.95
marten_corr-eco1,period_ns,0.833
marten_corr-eco1,power_mw,125.807
marten_corr-eco1,setup_slack_ns,0.022733
marten_corr-eco1,synth_cells,123513
marten_corr-eco1,timed_endpoints,77250
marten_corr-eco1,wire_length_um,687372
