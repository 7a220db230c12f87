# CLONES BACK INTO THEIR GATES
# Placement cuts every gate into clones of gate_group_size registers, named
# <gate>_clone_<n>, for the scan order and the enable repair. The tree stage
# hangs whole gates near the root, so the clones go back into their gates.
set enable_nets {}
set merged 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^(.*)_clone_\d+$} [$inst getName] -> gate_name]} {
    continue
  }
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: no gate $gate_name for [$inst getName]"
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set clone_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend enable_nets $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  incr merged
}

# ENABLE BUFFERS WITHOUT LOADS
# Placement repair buffered the enables of the clones, and a buffer that fed
# only clones now drives nothing.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed 0
set pending [lsort -unique $enable_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[net_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend pending $upstream
  }
}

# GATE SIZE AND PLACE
# A gate stands at the middle of the registers it drives.
proc place_gate {gate} {
  set db [ord::get_db]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  $gate swapMaster [$db findMaster [expr {$sinks > 20 ? "ICGx5_ASAP7_75t_SL" : "ICGx3_ASAP7_75t_SL"}]]
  $gate setLocation [expr {$sum_x / max($sinks, 1)}] [expr {$sum_y / max($sinks, 1)}]
  $gate setPlacementStatus PLACED
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

foreach gate [clock_gates] {
  place_gate $gate
}

# REGIONAL AND CRITICAL CUTS
# A gate over gate_region_size registers is cut by location, so that no
# subtree below a gate spans the die. A gate is clocked about 150 ps before
# its registers on the trunk, so one whose enable has less than
# gate_enable_reserve of slack with ideal clocks is cut to gate_critical_size,
# which keeps its subtree short.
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

estimate_parasitics -placement
set ideal_enable_slack [dict create]
set cuts 0
foreach gate [clock_gates] {
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  set limit [expr {$slack < $gate_enable_reserve ? $gate_critical_size : $gate_region_size}]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [concat [list $iterm] [[$iterm getInst] getLocation]]
    }
  }
  set groups [split_group $sinks $limit]
  if {$limit == $gate_critical_size} {
    note [format "CTS gate %s cut into %d, ideal enable slack %.1f ps" [$gate getName] [llength $groups] $slack]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    place_gate $clone
    incr cuts
  }
  if {$index > 0} {
    place_gate $gate
  }
}

# IDEAL ENABLE SLACK OF THE CUT GATES
estimate_parasitics -placement
foreach gate [clock_gates] {
  dict set ideal_enable_slack [$gate getName] [get_property [get_pins [$gate getName]/ENA] slack_max]
}
note "CTS gates: $merged clones merged, $removed enable buffers removed, $cuts regional and critical clones,\
  [llength [clock_gates]] gates"
