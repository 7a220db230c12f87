set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# FLOP GROUPS
# Flops behind one clock gate clone form a group and follow each other on the
# chain, so most links join two flops on the same clock net and need no hold
# buffer. Flops on the ungated clock are groups of one.
set root_net [[$block findBTerm clk] getNet]
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr {$clock_net eq $root_net ? [$inst getName] : [$clock_net getName]}]
  lassign [$inst getLocation] x y
  dict lappend groups $key [list $inst $x $y]
  incr total
}
if {$total < $chain_count} {
  error "scan_stitch: only $total scan flops"
}

set placed_groups {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  lappend placed_groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# A group that straddles the share is split by height, so the count is exact.
proc split_by_count {items share} {
  set first {}
  set rest {}
  set count 0
  foreach item $items {
    lassign $item members x y size
    if {$count + $size <= $share} {
      lappend first $item
      incr count $size
    } elseif {$count < $share} {
      set members [lsort -integer -index 2 $members]
      set taken [expr {$share - $count}]
      lappend first [list [lrange $members 0 [expr {$taken - 1}]] $x $y $taken]
      lappend rest [list [lrange $members $taken end] $x $y [expr {$size - $taken}]]
      incr count $taken
    } else {
      lappend rest $item
    }
  }
  return [list $first $rest $count]
}

# CHAIN ORDER
# Each chain takes a horizontal band of about equal flop count. It runs east
# along the lower half of the band and back west along the upper half, so both
# its ends lie near the scan ports on the west edge.
set remaining [lsort -integer -index 2 $placed_groups]
set chains {}
set assigned 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {($chain + 1) * $total / $chain_count - $assigned}]
  lassign [split_by_count $remaining $share] band remaining count
  incr assigned $count
  lassign [split_by_count $band [expr {$count / 2}]] lower upper
  set order {}
  foreach group [lsort -integer -index 1 $lower] {
    lappend order {*}[lsort -integer -index 1 [lindex $group 0]]
  }
  foreach group [lsort -integer -decreasing -index 1 $upper] {
    lappend order {*}[lsort -integer -decreasing -index 1 [lindex $group 0]]
  }
  lappend chains $order
}

proc scan_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# STITCHING
# SI was tied to the flop's own D by the swap. SDFH has only QN, so every link
# inverts and the chain's polarity alternates along it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }

  # scan_in gets an input buffer beside its pin, like the other inputs.
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lassign [$in_port getFirstPinLocation] found port_x port_y
  $buffer setLocation [expr {$port_x + 2000}] $port_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_net $inst QN]
  }

  # scan_out keeps the output buffer that the tie cell drove.
  set out_net [$out_port getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no output buffer"
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "SCAN chain $chain: [llength $members] flops"
}

# Tie cells left without a load are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    puts "SCAN removed unloaded [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
global_connect
