set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE AND CONSTRAINTS
read_db $pnr_dir/3_place.odb
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the flops. They come off the clock net here and get buffers of their
# own on the register tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ROOT BUFFER AT THE PORT
# Left to the tree builder, the first buffer stood 24 um into the die, and the
# port's driver took 113 ps to charge that wire. A root buffer beside the pin
# takes the whole tree.
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root_buffer]
lassign [$clock_port getFirstPinLocation] found port_x port_y
$root_buffer setLocation [expr {$port_x + 1000}] $port_y
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
global_connect
detailed_placement

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets

# TREE ARRIVALS
# Route-4's worst setup paths launched from ungated registers at 293 to 328 ps
# and captured at gated ones at 249 to 274 ps, while the two sets had the same
# mean arrival (291.5 and 295.4 ps at this point). The log gives the spread of
# each set, to judge the tree by.
proc tree_registers {net gated} {
  global register_gating
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      tree_registers [[$inst findITerm GCLK] getNet] 1
    } elseif {[string match BUF* $master]} {
      tree_registers [[$inst findITerm Y] getNet] $gated
    } elseif {[[$inst getMaster] isSequential]} {
      dict set register_gating [string map {\\ {}} [$inst getName]] $gated
    }
  }
}

set register_gating [dict create]
tree_registers $root_net 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {0 {} 1 {}}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set name [string map {\\ {}} [file dirname [get_full_name $pin]]]
  if {[dict exists $register_gating $name]} {
    dict lappend arrivals [dict get $register_gating $name] [get_property $pin arrival_max_rise]
  }
}
foreach {gated label} {0 ungated 1 gated} {
  set values [lsort -real [dict get $arrivals $gated]]
  if {[llength $values] > 0} {
    puts [format "CTS %s registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" $label [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer halfway between its clock pin and the driver of the
# ungated tree net whose arrival, plus the buffer and the two wires, comes
# nearest the mean register arrival. Hung on the leaf net of its own wrapper's
# registers, a pin came 50 ps after them through 90 um of wire. Only drivers
# within sram_source_distance count, since a long feed both misses its
# estimate and loads a net high in the tree, and near the trial buffers only
# leaf nets, too late by the buffer's delay, lie within 40 um.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  get_property $pin arrival_max_rise
}]
# The macros' inputs need about 50 ps of hold at every corner, so the SRAM
# pins are clocked sram_clock_advance ahead of the mean register arrival:
# their pin registers then launch later than the macro samples, and fewer
# hold buffers crowd the pin edges. The read side gains the same in setup.
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean_arrival - $sram_clock_advance}]

set sources {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"
      || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set upstream $inst
  while {$upstream ne "" && $upstream ne $root_buffer && [string match BUF* [[$upstream getMaster] getName]]} {
    set upstream [net_driver [[$upstream findITerm A] getNet]]
  }
  if {$upstream eq $root_buffer} {
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend sources [list [[$inst findITerm Y] getNet] $x $y $arrival]
  }
}

set index 0
foreach inst $srams {
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_error 0
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > $sram_source_distance} {
      continue
    }
    set estimate [expr {$arrival + $sram_buffer_delay + 2 * $clock_wire_delay * ($distance / 2) ** 2}]
    if {$best eq "" || abs($estimate - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($estimate - $target)}]
      set best_estimate $estimate
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    error "cts: no ungated tree net for [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
  $buffer setLocation [expr {($best_x + $pin_x) / 2}] [expr {($best_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  puts [format "CTS %s on %s, estimated %.1f ps against a target of %.1f ps (mean register arrival %.1f ps)" \
    [$inst getName] [$best getName] $best_estimate $target $mean_arrival]
  incr index
}
global_connect
detailed_placement

# The resizer stopped twice on a timing graph that this session had edited
# (vector index out of range), so the repair runs in a session of its own.
write_db $pnr_dir/4_1_tree.odb
