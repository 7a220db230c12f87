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

# Setup is repaired with placement parasitics in the tree stage, with a
# margin. On global routes with both corners loaded, the resizer had not
# finished its first setup pass after 25 minutes. At SS alone it took route-5's
# global routes from -43.6 to -23.0 ps (trial grt-setup), but in run-6 it
# stopped twice with an edge usage of 65535 (GRT-0229 in this session, GRT-0228
# from a saved database). So only hold is repaired here, and setup misses left
# after routing go to the ECO stage.
#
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

