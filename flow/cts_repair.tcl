set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE
read_db $pnr_dir/4_1_tree.odb
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# REPAIR AFTER THE TREE
# Only SS is read here, and hold at FF is repaired on the global routes. The
# flow mode leaves scan_en free, so the shift paths from each flop to the next
# in its chain are repaired too.
# A second setup pass with a margin and smaller steps, as at placement, stopped
# the resizer three times here (SizeUpMove, vector index out of range), so the
# setup left after one pass goes to the ECO stage on the routed database.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $pnr_dir/4_cts.odb

# REPORTS
set report_file $pnr_dir/reports/4_cts.rpt
set report [open $report_file w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
tee -append -file $report_file {report_clock_latency -clock clk}
tee -append -file $report_file {report_clock_skew}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $report_file {report_checks -path_delay min -group_path_count 3 -format end}
