set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE
# The globally routed database carries its route guides. Detailed routing
# needs no timing, so no Liberty or constraints are read here.
read_db $pnr_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The route is bounded at seven passes. The router counts its passes from
# zero, so an end of 6 gives seven. On route-10 the first three left 1,406
# violations, the fourth 56, and the fifth to seventh 27, 26 and 26 in 8
# minutes. Of those 26, 20 lie between three report pins on each of the north
# and south edges and the supply shapes beside them, and the rest at two SRAM
# pins, a clock net and the M3 rails. The eighth pass, the first over stubborn
# tiles, had not cleared any after 12 minutes. ROUTE_PASSES sets another bound.
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) - 1 : 6}]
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
