# Register clock arrivals at SS by branch head (gate or ungated root), on a database's global routes
# or placement estimates. ODB, MODE=grt|place
read_db $::env(ODB)
source /work/main/flow/read_liberty.tcl
set ::SIGNOFF_MODE flow; set ::env(SIGNOFF_MODE) flow; set ::clock_tree_built 1
read_sdc /work/main/constraints/rdoq.sdc
source /work/main/flow/settings.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(MODE) eq "grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc head_of {pin} {
  for {set i 0} {$i < 40} {incr i} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "nonet" }
    set drv [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drv eq ""} { return "port" }
    set cell [get_cells -of_objects $drv]
    set ref [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match ICG* $ref] || [string match ungated_root* $name]} { return $name }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} { return "multi:$name" }
  }
  return "deep"
}
set out [open $::env(OUT) w]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set iname [string map {\\ {}} [file dirname [get_full_name $pin]]]
  puts $out "[head_of $pin] [format %.1f [get_property $pin arrival_max_rise]] $iname"
}
close $out
