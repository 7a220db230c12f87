# BRANCHES
# A branch is a gate or an ungated root with the buffers and registers below it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc head_output {head} {
  return [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]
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

set register_branch [dict create]
foreach head $branch_heads {
  collect_registers [[$head findITerm [head_output $head]] getNet] [$head getName]
}

# {branch {low high mean count}} of register arrivals at SS
proc branch_arrivals {} {
  global register_branch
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

# DELAY STAGES
# Padding goes between a branch head and its subtree, where it stops with the
# enable low.
set delay_index 0
set stages_below [dict create]

proc add_stage_below {head} {
  global block db clock_delay_buffer delay_index stages_below
  set net [[$head findITerm [head_output $head]] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] "clock_delay_$delay_index"]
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
  dict lappend stages_below [$head getName] $buffer
}

proc remove_stage_below {head} {
  global stages_below
  set chain [dict get $stages_below [$head getName]]
  set buffer [lindex $chain end]
  dict set stages_below [$head getName] [lrange $chain 0 end-1]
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

proc stage_count {head} {
  global stages_below
  set name [$head getName]
  return [expr {[dict exists $stages_below $name] ? [llength [dict get $stages_below $name]] : 0}]
}

# BALANCE
# Each branch's midpoint is brought to the latest midpoint among the branches
# without padding. A stage counts as clock_stage_delay until the stages of a
# branch have been measured.
proc balance {rounds} {
  global branch_heads base_midpoint clock_stage_delay arrivals balance_target late_gates
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach head $branch_heads {
      if {[stage_count $head] == 0 && $head ni $late_gates} {
        set balance_target [expr {max($balance_target, [midpoint [dict get $arrivals [$head getName]]])}]
      }
    }
    set added 0
    set removed 0
    foreach head $branch_heads {
      set name [$head getName]
      set middle [midpoint [dict get $arrivals $name]]
      set stages [stage_count $head]
      set step $clock_stage_delay
      if {$stages > 0 && $head ni $late_gates} {
        set measured [expr {($middle - [dict get $base_midpoint $name]) / $stages}]
        if {$measured > 5.0} {
          set step $measured
        }
      }
      set change [expr {int(round(($balance_target - $middle) / $step))}]
      for {} {$change > 0} {incr change -1} {
        add_stage_below $head
        incr added
      }
      for {} {$change < 0 && [stage_count $head] > 0} {incr change} {
        remove_stage_below $head
        incr removed
      }
    }
    set arrivals [branch_arrivals]
    report_branches [format "CTS balance round %d, target %.1f ps, %d stages added, %d removed," \
      $round $balance_target $added $removed] $arrivals
  }
}

set_propagated_clock [all_clocks]
set arrivals [branch_arrivals]
report_branches "CTS before balancing," $arrivals
set base_midpoint [dict map {branch figures} $arrivals {midpoint $figures}]
set balance_target 0.0
set late_gates {}
balance 3

# LATE GATE CLOCKS
# A gate whose enable misses setup by more than enable_margin takes delay
# stages above it in place of those below, which keeps its registers where
# they are. A gate with too little padding takes up to gate_late_limit more,
# and its registers come that much later. What is left goes to repair. A
# late gate hung from a later net of the trunk, as tried first, loaded that
# net and slowed its other branches by tens of ps.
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

proc add_stage_above {gate} {
  global block db clock_delay_buffer delay_index
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] "clock_delay_$delay_index"]
  set new_net [odb::dbNet_create $block "gate_clock_$delay_index"]
  $new_net setSigType CLOCK
  incr delay_index
  $clock_pin disconnect
  $clock_pin connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

set slacks [enable_slacks]
set late_gates {}
set stages_above 0
foreach gate $gates {
  set name [string map {\\ {}} [$gate getName]]
  set slack [dict get $slacks $name]
  if {$slack >= $enable_margin} {
    continue
  }
  set wanted [expr {int(ceil(($enable_margin - $slack) / $clock_stage_delay))}]
  set stages [expr {min($wanted, [stage_count $gate] + int($gate_late_limit / $clock_stage_delay))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    add_stage_above $gate
    if {[stage_count $gate] > 0} {
      remove_stage_below $gate
    }
  }
  incr stages_above $stages
  lappend late_gates $gate
  note [format "CTS enable %s at %.1f ps (ideal clock %.1f ps), %d of %d stages wanted moved above the gate" \
    $name $slack [dict get $ideal_enable_slack [$gate getName]] $stages $wanted]
}
if {[llength $late_gates]} {
  global_connect
  set arrivals [branch_arrivals]
  balance 2
}
