set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE
# The globally routed database carries its route guides. Detailed routing
# needs no timing, so no Liberty or constraints are read here.
read_db $pnr_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The first route is bounded. The router counts its passes from zero, so an
# end of 2 gives three passes: route-4 took 57, 99 and 73 minutes at 12
# threads and left 3,727 violations, which the sign-off's routing and drc
# checks list. Unbounded, it would run on to 64 passes.
set route_passes 2
set antenna_route_passes 1
detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -droute_end_iter $route_passes -verbose 1 \
  -drc_report_iter_step 1

# Diodes added by the antenna repair are connected by one incremental pass.
if {[check_antennas] > 0} {
  repair_antennas -iterations 1
  detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -droute_end_iter $antenna_route_passes -verbose 1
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
