set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$pnr_dir/3_place.odb"}]
set tree_db [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$pnr_dir/4_1_tree.odb"}]
set report_file [expr {[info exists ::env(TREE_REPORT)] ? $::env(TREE_REPORT) : "$pnr_dir/reports/4_1_tree_gates.rpt"}]

# DATABASE AND CONSTRAINTS
read_db $place_db
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $report_file w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# ENABLE SLACK WITH IDEAL CLOCKS
# Gates under 200 ps here lose their enables when clocked near the root.
estimate_parasitics -placement
set ideal_enable_slack [dict create]
foreach cell [get_cells -filter "is_clock_gate==1" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      dict set ideal_enable_slack [string map {\\ {}} [get_full_name $cell]] \
        [expr {[get_property $pin slack_max] * 1.0}]
    }
  }
}

# SRAM CLOCK PINS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ROOT BUFFER AT THE PORT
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

# CLUSTERS
# Sinks {iterm x y} are halved along the longer side until each group holds
# at most limit of them.
proc split_group {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * [llength $sinks] / $groups}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

# TRUNK AND UNGATED BRANCHES
# The trunk carries only the gate clock pins and a few buffers for the free
# registers, so the tree that keeps toggling with every enable low stays small.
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
    lappend ungated_sinks $iterm
  }
}

# The free registers are split by location into groups of ungated_group, each
# on a buffer of its own. On an earlier placement the subtree of one buffer
# over all of them spanned the die and took 117 to 139 ps.
set ungated_group [expr {[info exists ::env(UNGATED_GROUP)] ? $::env(UNGATED_GROUP) : 200}]
set ungated_roots {}
set ungated_nets {}
set located [lmap iterm $ungated_sinks {concat [list $iterm] [[$iterm getInst] getLocation]}]
foreach group [split_group $located $ungated_group] {
  set name [expr {[llength $ungated_roots] ? "ungated_root_[llength $ungated_roots]" : "ungated_root"}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block [string map {root clk} $name]]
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
  lappend ungated_nets $net
}

# TRUNK TAPS
# Taps stand at the middle of local groups of tap_size gate clock pins, and
# spine buffers at the middle of groups of spine_size taps or spines, up to
# the root buffer. The tree builder is kept off these nets: its own trunk over
# 94 pins took four levels and 250 ps, and one level of 16 pin taps reached
# the far gates at 206 ps.
# {A iterm, x, y} of a new buffer that drives the sinks of one group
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

set tap_size [expr {[info exists ::env(TAP_SIZE)] ? $::env(TAP_SIZE) : 6}]
set tap_buffer [expr {[info exists ::env(TAP_BUFFER)] ? $::env(TAP_BUFFER) : "BUFx12f_ASAP7_75t_SL"}]
set spine_buffer [expr {[info exists ::env(SPINE_BUFFER)] ? $::env(SPINE_BUFFER) : "BUFx16f_ASAP7_75t_SL"}]
set spine_size [expr {[info exists ::env(SPINE_SIZE)] ? $::env(SPINE_SIZE) : 3}]
set trunk_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend trunk_sinks [list $iterm $x $y]
  }
}
set taps {}
foreach group [split_group $trunk_sinks $tap_size] {
  lappend taps [add_tap $group $tap_buffer "clock_tap_[llength $taps]"]
}
set level $taps
set spines 0
while {[llength $level] > $spine_size} {
  set upper {}
  foreach group [split_group $level $spine_size] {
    lappend upper [add_tap $group $spine_buffer "clock_spine_$spines"]
    incr spines
  }
  set level $upper
}
foreach sink $level {
  [lindex $sink 0] connect $root_net
}
set taps [llength $taps]
note [format "TRUNK %d gates and %d ungated roots (%d registers) on %d taps under %d spine buffers" \
  [llength $gates] [llength $ungated_roots] [llength $ungated_sinks] $taps $spines]
global_connect
detailed_placement

# TREES
# Every net below a gate is named, or the gate would drive its registers bare.
# The tree builder does not balance the branches against each other, which is
# done below the gates afterwards.
set tree_nets [lmap net $ungated_nets {$net getName}]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets -clk_nets [join $tree_nets " "]

# BRANCHES
# A branch is a gate or an ungated root, with the buffers and registers below it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc collect_registers {net branch} {
  global register_branch
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      collect_registers [[$inst findITerm Y] getNet] $branch
    } elseif {[$master isSequential]} {
      dict set register_branch [string map {\\ {}} [$inst getName]] $branch
    }
  }
}

set branch_heads [concat $gates $ungated_roots]
proc map_branches {} {
  global register_branch branch_heads
  set register_branch [dict create]
  foreach head $branch_heads {
    set output [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]
    collect_registers [[$head findITerm $output] getNet] [$head getName]
  }
}

# {branch {min max mean count}} of register arrivals at SS
proc branch_arrivals {} {
  global register_branch
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set values [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set name [string map {\\ {}} [file dirname [get_full_name $pin]]]
    if {[dict exists $register_branch $name]} {
      dict lappend values [dict get $register_branch $name] [get_property $pin arrival_max_rise]
    }
  }
  set result [dict create]
  dict for {branch list} $values {
    set sorted [lsort -real $list]
    dict set result $branch [list [lindex $sorted 0] [lindex $sorted end] \
      [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [llength $sorted]]
  }
  return $result
}

# DELAY CHAINS
# Padding goes between a gate's output and its subtree, where it stops with
# the enable low.
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_index 0
set chains_below [dict create]

proc add_stage_below {head} {
  global block db delay_buffer delay_index chains_below
  set output [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$head findITerm $output] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] "clock_delay_$delay_index"]
  set new_net [odb::dbNet_create $block "clock_delay_net_$delay_index"]
  $new_net setSigType CLOCK
  incr delay_index
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$head getLocation]
  $buffer setPlacementStatus PLACED
  dict lappend chains_below [$head getName] $buffer
}

proc remove_stage_below {head} {
  global chains_below
  set chain [dict get $chains_below [$head getName]]
  set buffer [lindex $chain end]
  dict set chains_below [$head getName] [lrange $chain 0 end-1]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc chain_length {chains head} {
  set name [$head getName]
  return [expr {[dict exists $chains $name] ? [llength [dict get $chains $name]] : 0}]
}

proc midpoint {figures} {
  lassign $figures low high
  return [expr {($low + $high) / 2}]
}

proc report_branches {label arrivals} {
  set lows {}
  set highs {}
  dict for {branch figures} $arrivals {
    lappend lows [lindex $figures 0]
    lappend highs [lindex $figures 1]
  }
  note [format "%s registers %.1f to %.1f ps over %d branches" $label \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [dict size $arrivals]]
}

# BALANCE
# Each branch's midpoint is brought to the latest midpoint among the branches
# that carry no padding. A stage first counts as stage_delay, later as what
# the stages of that branch measured.
set stage_delay 20.0             ;# ps at SS, BUFx4 into BUFx4 on a short wire
proc balance {rounds} {
  global branch_heads chains_below base_midpoint stage_delay arrivals target hung
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach head $branch_heads {
      if {[chain_length $chains_below $head] == 0 && $head ni $hung} {
        set target [expr {max($target, [midpoint [dict get $arrivals [$head getName]]])}]
      }
    }
    set added 0
    set removed 0
    foreach head $branch_heads {
      set name [$head getName]
      set middle [midpoint [dict get $arrivals $name]]
      set stages [chain_length $chains_below $head]
      set step $stage_delay
      if {$stages > 0 && $head ni $hung} {
        set measured [expr {($middle - [dict get $base_midpoint $name]) / $stages}]
        if {$measured > 5.0} {
          set step $measured
        }
      }
      set change [expr {int(round(($target - $middle) / $step))}]
      for {} {$change > 0} {incr change -1} {
        add_stage_below $head
        incr added
      }
      for {} {$change < 0 && [chain_length $chains_below $head] > 0} {incr change} {
        remove_stage_below $head
        incr removed
      }
    }
    set arrivals [branch_arrivals]
    report_branches [format "BALANCE round %d, target %.1f ps, %d stages added, %d removed," \
      $round $target $added $removed] $arrivals
  }
}

proc head_clock {head} {
  set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
  set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
  return [list [get_property [get_pins [$head getName]/$input] arrival_max_rise] \
    [get_property [get_pins [$head getName]/$output] arrival_max_rise]]
}

map_branches
set arrivals [branch_arrivals]
report_branches "TREE before balancing," $arrivals
foreach head $branch_heads {
  set name [$head getName]
  lassign [dict get $arrivals $name] low high mean count
  lassign [head_clock $head] input output
  set ideal [expr {[dict exists $ideal_enable_slack [string map {\\ {}} $name]] ?
    [dict get $ideal_enable_slack [string map {\\ {}} $name]] : 0.0}]
  note [format "TREE %-50s %5d registers %6.1f to %6.1f ps, head in %6.1f out %6.1f ps, ideal enable slack %6.1f ps" \
    $name $count $low $high $input $output $ideal]
}
set base_midpoint [dict map {branch figures} $arrivals {midpoint $figures}]
set target 0.0
set hung {}
balance 3

# ENABLES
# A gate whose enable misses setup is clocked later, through a buffer of its
# own, from a net of the trunk or an ungated branch, and gives up as much of
# its padding. Hung bare, a dozen gates on one net slowed its other loads by
# tens of ps. The registers of such a gate may come up to late_limit after
# the others.
set enable_margin 10             ;# ps at SS, before repair
set late_limit [expr {[info exists ::env(LATE_LIMIT)] ? $::env(LATE_LIMIT) : 20}] ;# ps at SS
proc enable_slacks {} {
  set slacks [dict create]
  foreach cell [get_cells -filter "is_clock_gate==1" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "ENA"} {
        dict set slacks [string map {\\ {}} [get_full_name $cell]] [expr {[get_property $pin slack_max] * 1.0}]
      }
    }
  }
  return $slacks
}

# {net x y arrival} of every buffer output on the trunk and the ungated branches
proc ungated_sources {} {
  global block root_buffer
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
  return $sources
}

set slacks [enable_slacks]
set sources [ungated_sources]
set hung {}
foreach gate $gates {
  set name [string map {\\ {}} [$gate getName]]
  set slack [dict get $slacks $name]
  if {$slack >= $enable_margin} {
    continue
  }
  set padding [expr {[chain_length $chains_below $gate] * $stage_delay}]
  set shift [expr {min($enable_margin - $slack, $padding + $late_limit)}]
  set clock_arrival [lindex [head_clock $gate] 0]
  set wanted [expr {$clock_arrival + $shift}]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    set estimate [expr {$arrival + $stage_delay + 2 * $clock_wire_delay * ($distance / 2) ** 2}]
    if {$distance <= $sram_source_distance && $estimate > $clock_arrival && $estimate <= $clock_arrival + $shift
        && ($best eq "" || abs($estimate - $wanted) < abs($best_estimate - $wanted))} {
      set best $net
      set best_estimate $estimate
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    note [format "ENABLE %s at %.1f ps (ideal clock %.1f ps), no later clock net in reach" $name $slack \
      [dict get $ideal_enable_slack $name]]
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] "gate_clock_buffer_[llength $hung]"]
  $buffer setLocation [expr {($best_x + $gate_x) / 2}] [expr {($best_y + $gate_y) / 2}]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block "gate_clock_[llength $hung]"]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $gate_net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $gate_net
  set stages [expr {min(int(round(($best_estimate - $clock_arrival) / $stage_delay)), [chain_length $chains_below $gate])}]
  for {} {$stages > 0} {incr stages -1} {
    remove_stage_below $gate
  }
  lappend hung $gate
  note [format "ENABLE %s at %.1f ps (ideal clock %.1f ps), clock %.1f ps moved to %s at about %.1f ps" $name $slack \
    [dict get $ideal_enable_slack $name] $clock_arrival [$best getName] $best_estimate]
}
if {[llength $hung]} {
  set arrivals [branch_arrivals]
  balance 2
}

# SRAM CLOCK BUFFERS
# As in the stock tree, each SRAM gets a buffer halfway to the tree net whose
# arrival plus buffer and wires comes nearest the target. Only nets of the
# trunk and the ungated branches count, never one below a gate, nor the
# buffer of a single late gate.
set advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : $sram_clock_advance}]
set register_arrivals [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  get_property $pin arrival_max_rise
}]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean_arrival - $advance}]

set sources [lmap source [ungated_sources] {
  expr {[string match gate_clock_* [[lindex $source 0] getName]] ? [continue] : $source}
}]

# Where no net within sram_source_distance comes within 40 ps of the target,
# the search goes twice as far: the trial buffers' SRAMs lie far from the taps.
set index 0
foreach inst $srams {
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  foreach reach [list $sram_source_distance [expr {2 * $sram_source_distance}]] {
    set best ""
    set best_error 0
    foreach source $sources {
      lassign $source net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      if {$distance > $reach} {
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
    if {$best ne "" && $best_error < 40} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no ungated tree net within $reach um of [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
  $buffer setLocation [expr {($best_x + $pin_x) / 2}] [expr {($best_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  note [format "SRAM %s on %s, estimated %.1f ps against a target of %.1f ps (mean register arrival %.1f ps)" \
    [$inst getName] [$best getName] $best_estimate $target $mean_arrival]
  incr index
}
global_connect
detailed_placement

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
set above [expr {1 + [count_buffers $root_net]}]
set chain_below_count [tcl::mathop::+ 0 {*}[lmap {name chain} $chains_below {llength $chain}]]
note "BUFFERS $above above the gates (root and SRAM buffers included), $below below, $chain_below_count\
  delay stages below the gates and ungated roots, [llength $hung] gates clocked from the ungated branches"

set arrivals [branch_arrivals]
report_branches "FINAL" $arrivals
set gate_clocks [lmap gate $gates {get_property [get_pins [$gate getName]/CLK] arrival_max_rise}]
note [format "GATES %d, clock pins %.1f to %.1f ps" [llength $gates] \
  [tcl::mathfunc::min {*}$gate_clocks] [tcl::mathfunc::max {*}$gate_clocks]]
set slacks [enable_slacks]
foreach {name slack} [lsort -real -stride 2 -index 1 $slacks] {
  if {$slack < 50} {
    note [format "ENABLE slack %7.1f ps  ideal %7.1f ps  %s" $slack [dict get $ideal_enable_slack $name] $name]
  }
}
foreach {name figures} [lsort -real -stride 2 -index {1 1} $arrivals] {
  lassign $figures low high mean count
  note [format "BRANCH %-50s %5d registers %6.1f to %6.1f ps, %2d stages below" $name $count $low $high \
    [chain_length $chains_below [$block findInst $name]]]
}
close $report

write_db $tree_db
