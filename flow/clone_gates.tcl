set block [ord::get_db_block]
set db [ord::get_db]

# GATE CLONES
# A gate at the top of a deep branch is clocked well before its registers, and
# its enable loses that difference. Each gate is therefore split into clones
# that drive one local group of at most gate_group_size registers directly, so
# the gates become the leaves of the tree and every branch has the same depth.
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

proc gate_master {sinks} {
  set db [ord::get_db]
  if {$sinks <= 8} {
    return [$db findMaster ICGx2_ASAP7_75t_SL]
  }
  return [$db findMaster ICGx3_ASAP7_75t_SL]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_group $sinks $gate_group_size]

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $gated_net
      $clone swapMaster [gate_master [llength $group]]
    } else {
      set clone [odb::dbInst_create $block [gate_master [llength $group]] "${name}_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      [$clone findITerm GCLK] connect $net
      incr clones
    }

    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      if {$index > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "GATES [llength $gates] clock gates, $clones clones added"
