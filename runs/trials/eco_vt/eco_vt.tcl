# Trial ECO on route-8's routed database: Vt swaps only. A cell of another Vt
# flavour has the same outline and pins in this kit, so the swap needs no new
# placement or routing, only new views. Not part of the flow.
# Environment: ROUTED_DB (input), OUT_DB (output), SDC_FILE. The timing is
# read back from the SPEF: extract_parasitics alone leaves the timer without
# wire parasitics (a first run read +33.7 ps of setup that way).
set flow_dir /work/main/flow
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ROUTED_DB)
set ::lib_corners {SS}
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DB).spef
read_spef $::env(OUT_DB).spef
puts [format "eco_vt: before setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The global router watches every master swap once it is loaded, and without
# it the first swap stopped the resizer (signal 11 in addDirtyNet). Its
# incremental routes are never ended or used here.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering

# Every change must be a swap of Vt flavour in place: the same cell name
# without the flavour suffix, at the same location.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $before $name] master x y
  set now [[$inst getMaster] getName]
  if {$now eq $master} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base_before
  regsub {_ASAP7_75t_(L|R|SL)$} $now {} base_now
  if {$base_before ne $base_now || [list {*}[$inst getLocation]] ne [list $x $y]} {
    error "eco_vt: $name changed from $master to $now or moved"
  }
  incr swapped
}
puts "eco_vt: $swapped cells swapped to another Vt flavour"
puts [format "eco_vt: after setup WNS %.1f ps, TNS %.1f ps (the same extraction)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_db $::env(OUT_DB)
