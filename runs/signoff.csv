name,figure,value
rdoq,bench_cycles,73118
rdoq,bench_idle_end_ns,73119
rdoq,bench_idle_start_ns,71119
rdoq,bench_lanes,1
rdoq,bench_load_end_ns,70687.5
rdoq,bench_load_start_ns,13.5
rdoq,bench_occupancy_16x16,0.911
rdoq,bench_occupancy_32x32,0.935
rdoq,bench_occupancy_8x8,0.7559
rdoq,bench_trial_coef_per_cycle,0.9128
rdoq,cell_area_um2,10717.8
rdoq,core_area_um2,26678.2
rdoq,die_area_um2,26873.9
rdoq,excepted_endpoints,0
rdoq,exceptions,1
rdoq,hold_slack_ns,0.00213
rdoq,period_ns,1
rdoq,power_mw,59.7695
rdoq,setup_slack_ns,0.002337
rdoq,synth_cells,72050
rdoq,timed_endpoints,51869
rdoq,trial_coef_per_cycle_per_lane,0.9128
rdoq,wire_length_um,499274
