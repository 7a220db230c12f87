source flow/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)

# DATABASE
read_db $input_db
source flow/read_liberty.tcl
source $platform_dir/setRC.tcl
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

set db [ord::get_db]
set block [ord::get_db_block]

# GATES KEPT AS CLONES
# Gates whose enable has less than keep_below of slack with ideal clocks, on
# the gate or any clone, keep their clones as leaves of the trunk.
set keep_below [expr {[info exists ::env(KEEP_BELOW)] ? $::env(KEEP_BELOW) : -1e9}]
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
read_sdc constraints/rdoq.sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set family_slack [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  regsub {_clone_\d+$} [$inst getName] {} family
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {![dict exists $family_slack $family] || $slack < [dict get $family_slack $family]} {
    dict set family_slack $family $slack
  }
}
set kept {}
dict for {family slack} $family_slack {
  if {$slack < $keep_below} {
    lappend kept $family
    puts [format "MERGE keeps the clones of %s, ideal enable slack %.1f ps" $family $slack]
  }
}

# CLONES BACK INTO THEIR GATES
set enable_nets {}
set merged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^(.*)_clone_\d+$} $name -> gate_name]} {
    continue
  }
  if {$gate_name in $kept} {
    continue
  }
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "merge: no gate $gate_name for $name"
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

# ENABLE BUFFERS LEFT WITHOUT LOADS
# Placement repair buffered the enables of the clones, and a buffer that fed
# clones only now drives nothing.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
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

# GATE SIZE AND LOCATION
# A whole gate drives the root of its own subtree, so it stands at the middle
# of its registers.
proc place_gates {} {
  global block db kept
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    regsub {_clone_\d+$} [$inst getName] {} family
    if {$family in $kept} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
    $inst swapMaster [$db findMaster [expr {$sinks > 20 ? "ICGx5_ASAP7_75t_SL" : "ICGx3_ASAP7_75t_SL"}]]
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setPlacementStatus PLACED
    incr gates
  }
  return $gates
}

place_gates

# LARGE GATES BY REGION
# With split_size set, a whole gate over that many registers is cut into
# regional clones, so that no subtree below a gate spans the die.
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

# A gate whose enable has less than critical_below of slack with ideal clocks,
# whole and at its new place, is cut finer, to critical_split registers.
set split_size [expr {[info exists ::env(SPLIT_SIZE)] ? $::env(SPLIT_SIZE) : 0}]
set critical_below [expr {[info exists ::env(CRITICAL_BELOW)] ? $::env(CRITICAL_BELOW) : 200}]
set critical_split [expr {[info exists ::env(CRITICAL_SPLIT)] ? $::env(CRITICAL_SPLIT) : $split_size}]
set regional 0
estimate_parasitics -placement
if {$split_size > 0} {
  foreach gate [$block getInsts] {
    regsub {_clone_\d+$} [$gate getName] {} family
    if {![string match ICG* [[$gate getMaster] getName]] || $family in $kept} {
      continue
    }
    set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    set limit [expr {$slack < $critical_below ? $critical_split : $split_size}]
    if {$limit != $split_size} {
      puts [format "MERGE cuts %s to %d registers, ideal enable slack %.1f ps as a whole gate" \
        [$gate getName] $limit $slack]
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend sinks [concat [list $iterm] [[$iterm getInst] getLocation]]
      }
    }
    set index 0
    foreach group [lrange [split_group $sinks $limit] 1 end] {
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
      $clone setPlacementStatus PLACED
      incr regional
    }
  }
}

set gates [place_gates]
puts "MERGE $merged clones merged into $gates gates, $removed enable buffers removed, [llength $kept] gates kept as clones, $regional regional clones"

# ENABLE REPAIR
# The regional clones load the enable nets of the large gates, so the enables
# are buffered again, as placement would.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]
estimate_parasitics -placement
repair_design

global_connect
detailed_placement
check_placement -verbose
write_db $output_db
