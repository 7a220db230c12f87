set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
file mkdir $pnr_dir/reports

# DATABASE AND CONSTRAINTS
# The global placement, with its scan chains and gate clones, comes from a
# session of its own, so this session sets the libraries, constraints, wire RC,
# dont-use cells and padding again.
read_db $pnr_dir/3_1_gpl.odb
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
read_sdc $sdc_file

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
detailed_placement

# SETUP REPAIR AT SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# A second pass with a margin and smaller steps recovers what the first left
# on the lambda multiplies (-62 to -48 ps on the placement of commit 7e6e1a4).
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_passes 200 -max_repairs_per_pass 5
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come in without supply connections.
global_connect

write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def

# REPORTS
estimate_parasitics -placement
set report_file $pnr_dir/reports/3_place.rpt
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^SDF} $name]} {
    incr scan_flops
  }
}

set report [open $report_file w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * [rsz::utilization]}]]
puts $report "cells $cells"
puts $report [format "slvt_pct %.2f" [expr {100.0 * $slvt_cells / $cells}]]
puts $report "flops $flops"
puts $report "scan_flops $scan_flops"
close $report

tee -append -file $report_file {report_design_area}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# CONGESTION ESTIMATE
set_global_routing_layer_adjustment $signal_layers 0.25
tee -append -file $report_file \
  {global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/reports/3_place_congestion.rpt}
