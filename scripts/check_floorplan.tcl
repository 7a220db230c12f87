set root [file dirname [file dirname [file normalize [info script]]]]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$pnr_dir/2_floorplan.odb"}]
set place_file [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$pnr_dir/3_place.odb"}]

# LIMITS FROM THE SPECIFICATION
set target_utilization 54.0
set strap_pitch 10.8
set outline_pitches 12            ;# 129.6 um tall, set at RTL freeze
set aspect_ratio 1.6
set min_channel 10.0
set top_signal_level 7
set supply_pin_layers {M8 M9}
set chain_count 8

set failures 0
proc item {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc load {path} {
  if {![file exists $path]} {
    item 0 database "$path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

set floorplan [load $floorplan_file]
set placed [load $place_file]
set dbu [$placed getDefUnits]
if {$dbu != 1000} {
  item 0 database "$dbu database units a micron, the check expects 1000"
  exit 1
}

# OUTLINE AND UTILIZATION
set die [$placed getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set pitches [expr {$height / $strap_pitch}]
item [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($pitches - round($pitches)) < 1e-6}] die_height \
  [format "%.3f um, %.4f strap pitches" $height $pitches]
item [expr {abs($width - $aspect_ratio * $height) < 0.001}] die_width \
  [format "%.3f um, %.4f times the height" $width [expr {$width / $height}]]

set design_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set design_area [expr {$design_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
item [expr {abs($pitches - $outline_pitches) < 1e-6}] outline \
  [format "%.4f strap pitches tall, the outline is %d" $pitches $outline_pitches]

# The outline was set from 54% of the netlist at RTL freeze. The netlist of
# later RTL changes must fill it to the target's own precision, a whole percent.
set utilization [expr {100.0 * $design_area / ($width * $height)}]
item [expr {abs($utilization - $target_utilization) < 0.5}] utilization \
  [format "%.2f%% of the die at the floorplan, target %.0f%%" $utilization $target_utilization]

# SRAMS
set srams {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
item [expr {[llength $srams] == 6}] sram_count "[llength $srams] SRAMs"

set columns {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  item [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    inside_die "$name"
  item [expr {[$inst getOrient] eq "R0"}] orientation "$name [$inst getOrient]"
  item [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed "$name [$inst getPlacementStatus]"
  dict lappend columns [$box xMin] $inst
}

foreach x [lsort -integer [dict keys $columns]] {
  set top_inst [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} \
    [dict get $columns $x]] 0]
  item [expr {[[$top_inst getBBox] yMax] == [$die yMax]}] flush_north \
    [format "column at x %.3f, top %.3f" [um $x] [um [[$top_inst getBBox] yMax]]]
}

set column_x [lsort -integer -decreasing [dict keys $columns]]
foreach east [lrange $column_x 0 end-1] west [lrange $column_x 1 end] {
  set west_edge [[[lindex [dict get $columns $west] 0] getBBox] xMax]
  set channel [um [expr {$east - $west_edge}]]
  item [expr {$channel >= $min_channel}] channel [format "%.3f um between x %.3f and %.3f" $channel [um $west_edge] [um $east]]
}

proc column_of {name} {
  global columns
  set index 0
  foreach x [lsort -integer -decreasing [dict keys $columns]] {
    foreach inst [dict get $columns $x] {
      if {[$inst getName] eq $name} {
        return [list $index [[$inst getBBox] yMax]]
      }
    }
    incr index
  }
  return {-1 0}
}

set trial [lsort -dictionary [lmap inst $srams {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}}]]
set store [lsort -dictionary [lmap inst $srams {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}}]]
set misc [lmap inst $srams {expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? [$inst getName] : [continue]}}]
set range [lsearch -inline -nocase -regexp $store range]
set bases [lsearch -all -inline -not -exact $store $range]
set expected [list \
  [lindex $trial 0] 0 top \
  [lindex $trial 1] 1 top \
  [lindex $bases 0] 2 top \
  [lindex $bases 1] 2 below \
  $range 3 top \
  [lindex $misc 0] 3 below]
foreach {name index level} $expected {
  lassign [column_of $name] found top
  set ok [expr {$name ne "" && $found == $index && (($level eq "top") == ($top == [$die yMax]))}]
  item $ok arrangement "$name: column $found from the east, $level expected in column $index"
}

# PINS
proc pin_shape {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {shape} {
  global die
  lassign $shape layer x1 y1 x2 y2
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  if {$y1 == [$die yMin]} { return south }
  if {$y2 == [$die yMax]} { return north }
  return inside
}

set pin_rules {
  {^(coef_in_|trial_out_|scan_|clk$|rst_n$)} west M4
  {^level_out_} east M4
  {^report_out_} north M5
  {^report_in_} south M5
}
set trial_bottom [$die yMax]
foreach inst $srams {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set trial_bottom [expr {min($trial_bottom, [[$inst getBBox] yMin])}]
  }
}
set misplaced {}
set checked 0
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_shape $placed $name]
  set rule_found 0
  foreach {pattern edge layer} $pin_rules {
    if {[regexp $pattern $name]} {
      set rule_found 1
      incr checked
      if {$shape eq "" || [edge_of $shape] ne $edge || [lindex $shape 0] ne $layer} {
        lappend misplaced "$name ([lindex $shape 0] [expr {$shape eq "" ? "unplaced" : [edge_of $shape]}])"
      } elseif {$edge eq "east" && [lindex $shape 4] > $trial_bottom} {
        lappend misplaced "$name (above the trial buffers)"
      }
    }
  }
  if {!$rule_found} {
    lappend misplaced "$name (no edge assigned)"
  }
}
item [expr {[llength $misplaced] == 0}] pin_edges "$checked signal pins, misplaced: [lrange $misplaced 0 9]"

set clk_shape [pin_shape $placed clk]
set clk_y [um [expr {([lindex $clk_shape 2] + [lindex $clk_shape 4]) / 2.0}]]
item [expr {abs($clk_y - $height / 2) <= 0.5}] clk_middle [format "clk at y %.3f, edge middle %.3f" $clk_y [expr {$height / 2}]]

set mismatched {}
set pairs 0
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  if {![regsub {^report_out_} $name report_in_ partner]} {
    continue
  }
  incr pairs
  lassign [pin_shape $placed $name] layer_out x1_out y1_out x2_out y2_out
  lassign [pin_shape $placed $partner] layer_in x1_in y1_in x2_in y2_in
  if {$layer_in eq "" || $layer_out ne $layer_in || $x1_out != $x1_in || $x2_out != $x2_in} {
    lappend mismatched $name
  }
}
item [expr {$pairs == 34 && [llength $mismatched] == 0}] report_offsets \
  "$pairs report pin pairs, mismatched: [lrange $mismatched 0 9]"

# SCAN
set plain {}
set scan_flops 0
set wrong_enable {}
set enable_port [$placed findBTerm scan_en]
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops

    # The enable may pass through repair buffers on its way from the port.
    set net [[$inst findITerm SE] getNet]
    set steps 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $steps < 1000} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr steps
    }
    if {$net eq "NULL" || [lsearch -exact [lmap b [$net getBTerms] {$b getName}] scan_en] < 0} {
      lappend wrong_enable [$inst getName]
    }
  }
}
item [expr {[llength $plain] == 0 && $scan_flops > 0}] scan_flops \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
item [expr {[llength $wrong_enable] == 0}] scan_enable \
  "[llength $wrong_enable] scan flops not driven from scan_en [lrange $wrong_enable 0 4]"

# SCAN CHAINS
# Each chain is followed from scan_in through buffers to one SI pin, then from
# that flop's QN to the next SI, until it reaches scan_out of the same index.
proc chain_loads {net} {
  set scan_pins {}
  set ports {}
  set nets [list $net]
  set steps 0
  while {[llength $nets] > 0 && $steps < 1000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr steps
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_pins $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $scan_pins $ports]
}

set chain_lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$placed findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_loads $net] scan_pins ports
    if {[llength $scan_pins] == 1 && [llength $ports] == 0} {
      incr length
      set net [[[lindex $scan_pins 0] findITerm QN] getNet]
    } else {
      if {[llength $scan_pins] == 0 && [llength $ports] == 1} {
        set end [lindex $ports 0]
      } else {
        set end "[llength $scan_pins] scan inputs and ports {$ports}"
      }
      break
    }
  }
  lappend chain_lengths $length
  incr chained $length
  item [expr {$end eq "scan_out\[$chain\]" && $length > 0}] scan_chain_$chain "$length flops, ends at $end"
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
item [expr {$chained == $scan_flops}] scan_chained "$chained of $scan_flops scan flops on the chains"
item [expr {$longest - $shortest <= 0.02 * $longest}] scan_balance "chains of $shortest to $longest flops"

# ROUTING LAYERS
source $root/flow/settings.tcl
set tech [[$placed getDb] getTech]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  set level [[$tech findLayer $top] getRoutingLevel]
  item [expr {$level <= $top_signal_level}] ${kind}_layers "$range in the flow settings"
}

set high_wires 0
foreach net [$placed getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal_level} {
      incr high_wires
    }
  }
}
item [expr {$high_wires == 0}] signal_wires "$high_wires signal nets with wires above M$top_signal_level"

foreach supply {VDD VSS} {
  set net [$placed findNet $supply]
  if {$net eq "NULL"} {
    item 0 supply_$supply "no net $supply"
    continue
  }
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend strap_layers [[$box getTechLayer] getName]
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set has_straps [expr {"M8" in $strap_layers && "M9" in $strap_layers}]
  item [expr {$has_straps && $pin_layers eq $supply_pin_layers}] supply_$supply \
    "straps on $strap_layers, pins on $pin_layers"
}

puts [expr {$failures == 0 ? "FLOORPLAN CHECK PASSED" : "FLOORPLAN CHECK FAILED: $failures items"}]
exit [expr {$failures == 0 ? 0 : 1}]
