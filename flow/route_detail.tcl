set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE
# The globally routed database carries its route guides. Detailed routing
# needs no timing, so no Liberty or constraints are read here.
read_db $pnr_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1 \
  -drc_report_iter_step 10

# Long nets rerouted by the repair can break the antenna ratio again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -iterations 1
  detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
}
check_antennas -report_file $pnr_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

global_connect
write_db $pnr_dir/5_route.odb

# REPORTS
set report [open $pnr_dir/reports/5_route.rpt w]
puts $report "antenna_violations [check_antennas]"
close $report
