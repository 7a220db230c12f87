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

# GROUPS
# Names are compared without escapes, because the netlist escapes the tree
# buffers' names and STA escapes their brackets.
set list_file [open $::env(TREE_BUFFERS)]
set tree_names [lsort [split [string trim [read $list_file]] "\n"]]
close $list_file
set groups [dict create tree {} gates {} sequential {} combinational {} srams {}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact -sorted $tree_names [string map {\\ ""} [get_full_name $cell]]] >= 0} {
    dict lappend groups tree $cell
  } elseif {[string match ICG* $master]} {
    dict lappend groups gates $cell
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    dict lappend groups sequential $cell
  } elseif {[string match fakeram* $master]} {
    dict lappend groups srams $cell
  } else {
    dict lappend groups combinational $cell
  }
}
puts "POWER tree_buffers [llength [dict get $groups tree]]"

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

  dict for {group cells} $groups {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $cells {
      set sums [lmap sum $sums value [sta::instance_power $cell $scene] {expr {$sum + $value}}]
    }
    puts [format "GROUP %s %s cells %d internal %.6e switching %.6e leakage %.6e total %.6e" \
      $window $group [llength $cells] {*}$sums]
  }
  report_power
}
