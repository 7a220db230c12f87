kind = "block"
kit = "asap7"
cells = 108000                 # ceiling: twice the planned 54,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # supply straps on M8 and M9

[power.macro_mw]               # assumed SRAM power for the IR analysis
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0
fakeram7_128x64 = 4.0

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "report_*"              # south and north report chain, registered once inside
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "level_out_*"           # east, to the entropy coder
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                     # west: coefficient stream, trial results, reset and scan
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "trial_coef_per_cycle_per_lane"    # 1.49 G trial coefficients a second at two lanes and 1.0 GHz
value = "bench_trial_coef_per_cycle / bench_lanes"
min = 0.745

# OUTLINE
[[goal]]
figure = "die_area_um2"                     # 207.36 x 129.6 um: 54% starting utilization of the frozen netlist, whole 10.8 um strap pitches, 1.6 wide to 1 tall
max = 26874
