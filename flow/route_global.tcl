set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE AND CONSTRAINTS
read_db $pnr_dir/4_cts.odb
set ::lib_corners {SS FF}
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $pnr_dir/reports/5_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SETUP ON GLOBAL ROUTES
# The tree stage repairs setup on placement estimates, which read 18.5 ps
# better than these routes on average over the 3,000 worst endpoints of
# route-17 global, and up to 66 ps worse on the adaptation's write word.
# Only flavour swaps are made here: each keeps the cell's outline and pins, so
# no cell moves and no route changes. The full resizer on these routes had not
# finished a pass with both corners loaded after 25 minutes, and its buffering
# stopped the incremental router twice (GRT-0229, GRT-0228, run-6).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -skip_size_down \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
global_route -end_incremental

# HOLD ON GLOBAL ROUTES
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the xp rule of the
# dont-use list, but they give more delay per site than any buffer, so they
# are freed for hold repair. Most hold misses are on SRAM inputs, which need
# 50 ps of hold at every corner.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
# Paths from the input ports take port_hold_margin more: for this repair
# alone, their minimum input delay counts that much earlier than the budget.
set port_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $port_inputs
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}[at_mean_arrival clk] -min 0 $port_inputs
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS BEFORE DETAILED ROUTE
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_db $pnr_dir/5_1_grt.odb

# REPORTS
set report_file $pnr_dir/reports/5_1_grt.rpt
estimate_parasitics -global_routing
set report [open $report_file w]
puts $report [format "grt_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "grt_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $report [format "grt_hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * [rsz::utilization]}]]
close $report
tee -append -file $report_file {report_design_area}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $report_file {report_checks -path_delay min -group_path_count 5 -format end}
tee -append -file $report_file {report_checks -path_delay max -fields {slew cap fanout}}

