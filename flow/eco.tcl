set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE AND CONSTRAINTS
read_db $pnr_dir/5_route.odb
set ::lib_corners {SS FF}
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]

# EXTRACTED TIMING
# The kit's rules have one RC corner, which both timing corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_route.spef
read_spef -corner ss $pnr_dir/5_route.spef
read_spef -corner ff $pnr_dir/5_route.spef
set report_file $pnr_dir/reports/5_eco.rpt
set report [open $report_file w]
puts $report [format "routed_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "routed_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "routed_hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Pin swaps, gate clones and buffer removal change nets without changing a
# cell's master or place, so the step below would miss them. They are left out.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Every net on a changed, moved or new cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $pnr_dir/reports/5_eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $pnr_dir/5_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_eco.spef
read_spef -corner ss $pnr_dir/5_eco.spef
read_spef -corner ff $pnr_dir/5_eco.spef
set report [open $report_file a]
puts $report [format "eco_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "eco_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "eco_hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
