set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
set ::lib_corners {TT}
source flow/read_liberty.tcl
read_verilog $::env(NETLIST)
link_design rdoq

# CONSTRAINTS AND PARASITICS
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {!$::env(IDEAL_CLOCK)}]
read_sdc constraints/rdoq.sdc
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

set srams [get_cells -filter "ref_name =~ fakeram*"]
puts "POWER srams [llength $srams]"

# WINDOWS
# design_power lists internal, switching, leakage and total power for the
# design and then for the sequential, combinational, clock, macro and pad
# groups, so the macro total is item 19.
set scene [sta::cmd_scene]
foreach {window saif} [list load $::env(LOAD_SAIF) idle $::env(IDLE_SAIF)] {
  read_saif -scope $::env(SAIF_SCOPE) $saif
  puts "ANNOTATION $window"
  report_activity_annotation
  puts "ANNOTATION end"

  set design [sta::design_power $scene]
  set total [lindex $design 3]
  set macro [lindex $design 19]
  set sram 0.0
  foreach sram_cell $srams {
    set sram [expr {$sram + [lindex [sta::instance_power $sram_cell $scene] 3]}]
  }
  puts [format "POWER %s total %.6e macro %.6e sram %.6e" $window $total $macro $sram]
  report_power
}
