set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE
# The globally routed database carries its route guides. Detailed routing
# needs no timing, so no Liberty or constraints are read here.
read_db $pnr_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The first route is bounded at two search-and-repair passes. route-3, at
# 12 threads, took 62 minutes for the first pass (27,103 violations left)
# and 86 for the second (4,982 left), and had not finished the third when
# it was stopped, so an unbounded route leaves no time for the sign-off.
# Violations left over are listed by the sign-off's routing and drc checks.
# The ECO's incremental routes keep settings.tcl's droute_end_iter.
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
