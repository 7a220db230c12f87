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

# TIMING CLUSTERS
# On route-14 the worst setup path ran from the lane's distortion register on
# clone 5 of the back pipeline gate into its cost register on clone 4. Cut by
# location alone, the two ends shared the tree only down to a spine buffer:
# launch came 21 ps after capture on the extraction, and the 5% derates on the
# 167 and 120 ps of tree below the spine took 14 ps more. Registers of one gate
# joined by a path with less than clock_cluster_slack of setup slack (ideal
# clocks, placement parasitics) are therefore kept on one clone. The pairs are
# joined from the worst slack up, while a cluster stays within the gate's cut
# size; a cut then falls only between clusters, each standing at its middle.
proc cluster_root {name} {
  global cluster_parent
  while {[dict get $cluster_parent $name] ne $name} {
    set name [dict get $cluster_parent $name]
  }
  return $name
}

# Cuts like split_group, on {iterm x y cluster} sinks, only between clusters.
proc split_clustered {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  # The sort is stable, so the clusters at one coordinate stay whole.
  set sorted [lsort -integer -index $axis [lsort -index 3 $sinks]]
  set count [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * $count / $groups}]
  set cut 0
  for {set step 0} {$step < $count && $cut == 0} {incr step} {
    foreach candidate [list [expr {$half + $step}] [expr {$half - $step}]] {
      if {$candidate > 0 && $candidate < $count
          && [lindex $sorted [expr {$candidate - 1}] 3] ne [lindex $sorted $candidate 3]} {
        set cut $candidate
        break
      }
    }
  }
  if {$cut == 0} {
    error "cts: a cluster of [llength $sinks] registers is over the cut size $limit"
  }
  return [concat [split_clustered [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_clustered [lrange $sorted $cut end] $limit]]
}

estimate_parasitics -placement
set ideal_enable_slack [dict create]
set gate_limit [dict create]
set register_gate [dict create]
set cluster_parent [dict create]
set cluster_size [dict create]
foreach gate [clock_gates] {
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  set limit [expr {$slack < $gate_enable_reserve ? $gate_critical_size : $gate_region_size}]
  dict set gate_limit [$gate getName] [list $limit $slack]
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[llength [$gated_net getITerms]] - 1 <= $limit} {
    continue
  }
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      dict set register_gate $name [$gate getName]
      dict set cluster_parent $name $name
      dict set cluster_size $name 1
    }
  }
}
set cluster_pairs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint -slack_max $clock_cluster_slack] {
  set from [string map {\\ {}} [file dirname [get_full_name [get_property $path_end startpoint]]]]
  set to [string map {\\ {}} [file dirname [get_full_name [get_property $path_end endpoint]]]]
  if {$from ne $to && [dict exists $register_gate $from] && [dict exists $register_gate $to]
      && [dict get $register_gate $from] eq [dict get $register_gate $to]} {
    lappend cluster_pairs [list [get_property $path_end slack] $from $to]
  }
}
set joined 0
foreach pair [lsort -real -index 0 $cluster_pairs] {
  lassign $pair slack from to
  set from [cluster_root $from]
  set to [cluster_root $to]
  set size [expr {[dict get $cluster_size $from] + [dict get $cluster_size $to]}]
  if {$from ne $to && $size <= [lindex [dict get $gate_limit [dict get $register_gate $from]] 0]} {
    dict set cluster_parent $to $from
    dict set cluster_size $from $size
    incr joined
  }
}
note [format "CTS clusters: %d register pairs on one gate under %.0f ps of ideal setup slack, %d joins" \
  [llength $cluster_pairs] $clock_cluster_slack $joined]

set cuts 0
foreach gate [clock_gates] {
  lassign [dict get $gate_limit [$gate getName]] limit slack
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      set cluster [expr {[dict exists $cluster_parent $name] ? [cluster_root $name] : $name}]
      lappend sinks [concat [list $iterm] [[$iterm getInst] getLocation] [list $cluster]]
    }
  }
  # Each cluster stands at the middle of its registers.
  set middles [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y cluster
    dict lappend middles $cluster [list $x $y]
  }
  dict for {cluster points} $middles {
    dict set middles $cluster [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }
  set sinks [lmap sink $sinks {
    lassign $sink iterm x y cluster
    concat [list $iterm] [dict get $middles $cluster] [list $cluster]
  }]
  set groups [split_clustered $sinks $limit]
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
