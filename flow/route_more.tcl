set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# CONTINUED DETAILED ROUTE
# The bounded detailed route (route_detail.tcl) ends with violations left. This
# stage reads its database, whose wires and guides are kept, and lets the router
# repair what is left in further passes, so that each stage fits a working
# session and a change here does not redo the first passes. The router takes
# the routed nets as they are and starts its repair from their violations.
# ROUTE_MORE_PASSES bounds the passes; the router stops early at none left.
read_db $pnr_dir/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set more_passes [expr {[info exists ::env(ROUTE_MORE_PASSES)] ? $::env(ROUTE_MORE_PASSES) : 40}]
detailed_route -output_drc $pnr_dir/reports/5_2_route_drc.rpt -droute_end_iter [expr {$more_passes - 1}] \
  -verbose 1

# Antenna diodes, if any are needed, are connected by one more pass.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -iterations 1
  detailed_route -output_drc $pnr_dir/reports/5_2_route_drc.rpt -droute_end_iter 0 -verbose 1
  set antennas [check_antennas -report_file $pnr_dir/reports/5_2_route_antennas.rpt]
}
if {![design_is_routed]} {
  error "route_more: the design has unrouted nets"
}
global_connect
write_db $pnr_dir/5_2_route.odb

set report [open $pnr_dir/reports/5_2_route.rpt w]
puts $report "passes_allowed $more_passes"
puts $report "antenna_violations $antennas"
close $report
