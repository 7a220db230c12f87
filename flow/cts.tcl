set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
file mkdir $pnr_dir/reports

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

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $pnr_dir/reports/4_1_tree.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# WHOLE GATES
source $flow_dir/clock_gates.tcl

# SRAM CLOCK PINS
# The SRAMs come off the clock net here and get buffers of their own once the
# register tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ROOT BUFFER AT THE PORT
# Left to the tree builder, the first buffer stood 24 um into the die, and the
# port's driver took 113 ps to charge that wire.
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

# UNGATED BRANCHES
# The free registers are split by location into groups of ungated_group_size,
# each on a buffer of its own. One buffer over all of them spanned the die
# and took 117 to 139 ps.
set gates {}
set ungated_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend ungated_sinks [concat [list $iterm] [$inst getLocation]]
  }
}

set ungated_roots {}
set tree_nets {}
foreach group [expr {[llength $ungated_sinks] ? [split_group $ungated_sinks $ungated_group_size] : {}}] {
  set index [llength $ungated_roots]
  set buffer [odb::dbInst_create $block [$db findMaster $ungated_buffer] "ungated_root_$index"]
  set net [odb::dbNet_create $block "ungated_clk_$index"]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign $sink iterm x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  lappend ungated_roots $buffer
  lappend tree_nets [$net getName]
}

# TRUNK
# Taps stand at the middle of local groups of clock_tap_size gate and ungated
# root pins, and spine buffers at the middle of groups of clock_spine_size
# taps or spines, up to the root buffer. The tree builder stays off these
# nets: its own trunk over 94 pins took four levels and 250 ps.
proc add_tap {sinks master name} {
  global block db
  set tap [odb::dbInst_create $block [$db findMaster $master] $name]
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $tap_net
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  return [list [$tap findITerm A] $x $y]
}

set trunk_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend trunk_sinks [concat [list $iterm] [[$iterm getInst] getLocation]]
  }
}
set taps {}
foreach group [split_group $trunk_sinks $clock_tap_size] {
  lappend taps [add_tap $group $clock_tap_buffer "clock_tap_[llength $taps]"]
}
set level $taps
set spines 0
while {[llength $level] > $clock_spine_size} {
  set upper {}
  foreach group [split_group $level $clock_spine_size] {
    lappend upper [add_tap $group $clock_spine_buffer "clock_spine_$spines"]
    incr spines
  }
  set level $upper
}
foreach sink $level {
  [lindex $sink 0] connect $root_net
}
note [format "CTS trunk: %d gates and %d ungated roots (%d registers) on %d taps under %d spine buffers" \
  [llength $gates] [llength $ungated_roots] [llength $ungated_sinks] [llength $taps] $spines]
global_connect
detailed_placement

# TREES BELOW THE GATES AND UNGATED ROOTS
# Every gated net is named, or a gate would drive its registers bare.
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -root_buf $ungated_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets -clk_nets [join $tree_nets " "]

# FAR LEAVES
# The tree builder sets a leaf buffer at its own branch point. On route-14 two
# leaves of the trial buffer's SRAM pin gates drove write-data and address
# registers up to 113 um from their buffer, and 13 clock pins saw 84.7 ps of
# slew at TT against 60 ps. Splitting every leaf over 40 um of register spread
# (trial tree-leaf) cured the slew, but its 57 buffers loaded their parents'
# nets and took insertion to 353.5 ps at SS. Cutting the seven leaves with a
# register over 50 um away into parts (route-15 global) put 41.5 fF and 53 ps
# of wire on one parent net, and its registers at 369.5 ps. Moving the two
# buffers to the mean of their registers (trial tree-move) left the farthest
# 65 um away, at 343.4 ps at SS and 61.5 ps of slew at TT on global routes.
# So a leaf buffer with a register farther than clock_leaf_reach moves to the
# middle of its registers' box, which is nearest the farthest of them, and
# takes the strongest tree buffer.
proc leaf_reach {driver sinks} {
  set master [$driver getMaster]
  lassign [$driver getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set far 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $far
}

set reach_limit [expr {round($clock_leaf_reach * [$block getDbUnitsPerMicron])}]
set leaf_master [$db findMaster [lindex $clock_buffers end]]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set before [leaf_reach $driver $sinks]
  if {$before <= $reach_limit} {
    continue
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  $driver swapMaster $leaf_master
  $driver setLocation [expr {([lindex $xs 0] + [lindex $xs end] - [$leaf_master getWidth]) / 2}] \
    [expr {([lindex $ys 0] + [lindex $ys end] - [$leaf_master getHeight]) / 2}]
  $driver setPlacementStatus PLACED
  note [format "CTS leaf %s: %d registers, farthest %.1f um from its buffer, %.1f um after the move to %s" \
    [$net getName] [llength $sinks] [expr {$before / 1000.0}] [expr {[leaf_reach $driver $sinks] / 1000.0}] \
    [$leaf_master getName]]
  incr moved_leaves
}
note [format "CTS leaves: %d buffers with a register over %.0f um away moved" $moved_leaves $clock_leaf_reach]
global_connect
detailed_placement

# BALANCE AND ENABLES
set branch_heads [concat $gates $ungated_roots]
source $flow_dir/clock_balance.tcl

# SRAM CLOCK BUFFERS
# Each SRAM pin is aimed sram_clock_lead ahead of the early edge of the
# register spread at SS. The lead serves the write data hold at FF, where the
# SRAM feed speeds up less than the register tree, and the read data setup. It is
# fed from a net above the gates, through one buffer halfway to a driver
# within sram_source_distance, or through a tap and a buffer from one within
# twice that. The east SRAMs found no early enough net within reach at first.
# {source net, estimate, taps, insts, nets} of the feed whose estimate plus bias comes nearest the target
proc hang_sram {inst target bias} {
  global block db sources sram_source_distance sram_buffer_delay clock_wire_delay sram_clock_buffer
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance <= $sram_source_distance} {
      set taps 0
      set estimate [expr {$arrival + $sram_buffer_delay + 2 * $clock_wire_delay * ($distance / 2) ** 2}]
    } elseif {$distance <= 2 * $sram_source_distance} {
      set taps 1
      set estimate [expr {$arrival + 2 * $sram_buffer_delay
        + $clock_wire_delay * (($distance / 2) ** 2 + 2 * ($distance / 4) ** 2)}]
    } else {
      continue
    }
    # A tap counts as 5 ps of error, so that a direct feed wins a near tie.
    set error [expr {abs($estimate + $bias - $target) + $taps * 5.0}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $source $error $estimate $taps]
    }
  }
  if {$best eq ""} {
    error "cts: no clock net above the gates within [expr {2 * $sram_source_distance}] um of [$inst getName]"
  }
  lassign $best source error estimate taps
  lassign $source net x y arrival
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set insts {}
  set nets {}
  if {$taps} {
    set tap [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_tap_$name"]
    set x [expr {($x + $pin_x) / 2}]
    set y [expr {($y + $pin_y) / 2}]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    set net [odb::dbNet_create $block "sram_clock_tap_net_$name"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    lappend insts $tap
    lappend nets $net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$name"]
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block "sram_clock_$name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  lappend insts $buffer
  lappend nets $sram_net
  return [list [[lindex $source 0] getName] $estimate $taps $insts $nets]
}

proc unhang_sram {feed} {
  lassign $feed source estimate taps insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc sram_arrival {inst} {
  estimate_parasitics -placement
  return [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}

# {net x y arrival} of every buffer output above the gates, late gate clocks left out
proc ungated_sources {} {
  global block root_buffer
  set sources {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK" || [string match gate_clock_* [[$output getNet] getName]]} {
      continue
    }
    set upstream $inst
    while {$upstream ne "" && $upstream ne $root_buffer && [string match BUF* [[$upstream getMaster] getName]]} {
      set upstream [net_driver [[$upstream findITerm A] getNet]]
    }
    if {$upstream eq $root_buffer} {
      lassign [$inst getLocation] x y
      lappend sources [list [$output getNet] $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
  }
  return $sources
}

set early_edge [tcl::mathfunc::min {*}[lmap {branch figures} $arrivals {lindex $figures 0}]]
set target [expr {$early_edge - $sram_clock_lead}]
set sources [ungated_sources]
set feeds [dict create]
set biases [dict create]
foreach inst $srams {
  dict set feeds $inst [hang_sram $inst $target 0.0]
  dict set biases $inst 0.0
}
global_connect
detailed_placement

# The estimate missed by 17 to 40 ps in the first trials, so each pin is
# measured again. In the first round a late pin is hung again with its miss
# as a bias. An early pin takes delay stages in front of its buffer, in every
# round. Hung again in a later round, a pin could end early with no round
# left to correct it.
proc delay_sram {feed stages} {
  global block db clock_delay_buffer
  lassign $feed source estimate taps insts nets
  set buffer [lindex $insts end]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "[$buffer getName]_delay_[llength $insts]"
    set delay [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$delay findITerm A] connect [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set insts [linsert $insts 0 $delay]
    set nets [linsert $nets 0 $net]
  }
  return [list $source $estimate $taps $insts $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach inst $srams {
    set feed [dict get $feeds $inst]
    set arrival [sram_arrival $inst]
    set miss [expr {$arrival - $target}]
    if {abs($miss) <= $sram_clock_tolerance || ($miss > 0 && $round > 1)} {
      continue
    }
    if {$miss < 0} {
      dict set feeds $inst [delay_sram $feed [expr {max(1, int(round(-$miss / $clock_stage_delay)))}]]
    } else {
      dict set biases $inst [expr {$arrival - [lindex $feed 1]}]
      unhang_sram $feed
      dict set feeds $inst [hang_sram $inst $target [dict get $biases $inst]]
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
}
foreach inst $srams {
  lassign [dict get $feeds $inst] source estimate taps
  note [format "CTS SRAM %s on %s%s, %.1f ps against a target of %.1f ps (registers from %.1f ps)" \
    [$inst getName] $source [expr {$taps ? " through a tap" : ""}] [sram_arrival $inst] $target $early_edge]
}

# SUMMARY
proc count_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      incr count [expr {1 + [count_buffers [[$inst findITerm Y] getNet]]}]
    }
  }
  return $count
}

set below 0
foreach gate $gates {
  incr below [count_buffers [[$gate findITerm GCLK] getNet]]
}
set padding [tcl::mathop::+ 0 {*}[lmap {name chain} $stages_below {llength $chain}]]
note "CTS buffers: [expr {1 + [count_buffers $root_net]}] above the gates (root, SRAM and late gate stages\
  included), $below below, $padding delay stages below the branch heads, $stages_above above\
  [llength $late_gates] late gates"
set arrivals [branch_arrivals]
report_branches "CTS final" $arrivals
set gate_clocks [lmap gate $gates {get_property [get_pins [$gate getName]/CLK] arrival_max_rise}]
note [format "CTS gates: %d, clock pins %.1f to %.1f ps" [llength $gates] \
  [tcl::mathfunc::min {*}$gate_clocks] [tcl::mathfunc::max {*}$gate_clocks]]
set slacks [enable_slacks]
foreach {name slack} [lsort -real -stride 2 -index 1 $slacks] {
  if {$slack < 50} {
    note [format "CTS enable slack %7.1f ps  %s" $slack $name]
  }
}
foreach {name figures} [lsort -real -stride 2 -index {1 1} $arrivals] {
  lassign $figures low high mean count
  note [format "CTS branch %-50s %5d registers %6.1f to %6.1f ps, %2d stages below" $name $count $low $high \
    [stage_count [$block findInst $name]]]
}
close $report

# The resizer stopped twice on a timing graph that this session had edited
# (vector index out of range), so the repair runs in a session of its own.
write_db $pnr_dir/4_1_tree.odb
