set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# TIMING ECO IN PLACE
# Every change here is a swap of a cell's Vt flavour at the same place. In this
# kit the LVT, RVT and SLVT views of a cell differ only in their Vt implant
# layers, so a swap needs no new placement or routing, and the routed wires of
# the detailed route are kept as they are. The step below checks each swap's
# outline, pins and obstructions against the cell it replaced.
#
# An ECO that sized cells and added buffers was tried on route-8's routed
# database: its reroute of the touched nets went from route-8's 1,300
# violations to 858,964 within a third of its first pass. Swaps alone took
# route-8 from -83.6 to -21.7 ps of setup on its extraction (trial eco_vt).
#
# The setup step finds swaps at SS alone, since the resizer with both corners
# loaded had not finished a first setup pass in 25 minutes. The resizer drops
# the wires of the nets on the cells it changes (on route-9, 1,260 nets of 474
# swapped cells had no wire after it, where the routed database had none
# without), so the setup step only writes its list of swaps, and the apply
# step makes them on the routed database as it was, with the database's own
# master swap, which keeps every wire. The hold step then reads SS, TT and FF: it
# makes drivers of pins over the slew limit faster and cells on hold misses
# slower, each swap kept only where no setup or hold slack through the cell
# gets worse than it was or than its margin.
set step $::env(ECO_STEP)
# The SLVT share, in percent of cells, that no swap to SLVT may pass; the
# specification allows 28%.
set eco_slvt_share 27.5
set swap_list $pnr_dir/5_eco_setup_swaps.txt
set route_db [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "$pnr_dir/5_route.odb"}]
switch $step {
  setup {
    set input_db $route_db
    set output_db ""
    set ::lib_corners {SS}
  }
  apply {
    set input_db $route_db
    set output_db $pnr_dir/5_eco_setup.odb
    set ::lib_corners {SS}
  }
  hold {
    set input_db $pnr_dir/5_eco_setup.odb
    set output_db $pnr_dir/5_eco.odb
    set ::lib_corners {SS TT FF}
  }
  default {
    error "eco: ECO_STEP must be setup, apply or hold, not '$step'"
  }
}

# DATABASE AND CONSTRAINTS
read_db $input_db
# Each net's wire as the database encodes it: every opcode and datum of its
# path, which holds each point, via and patch. The check at the end compares
# them all. A count of nets with a wire missed the rewrite that extraction
# made of every routed net's path on route-9 (23,492 router markers in a 10 um
# square, against 61 before it).
proc wire_prints {block} {
  set prints [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [$wire length]
    set data {}
    for {set i 0} {$i < $length} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set prints [$net getName] $data
  }
  return $prints
}
set wires_before [wire_prints [ord::get_db_block]]
source $flow_dir/read_liberty.tcl

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]

# EXTRACTED TIMING
# The kit's rules have one RC corner, which every timing corner reads. The
# timing is read back from the SPEF: extract_parasitics alone leaves the timer
# without wire parasitics (a first trial read +33.7 ps of setup that way).
# Extraction rewrites the path of every routed net in the database as it
# orders the wires: on route-9 the hold step extracted and then wrote its
# database, and the router's check found 23,492 markers in a 10 um square where
# the routed database had 61. Only the setup step extracts, and it writes no
# database. Apply and hold read its SPEF, since their wires are the routed
# database's, which the check below holds them to.
set spef_in $pnr_dir/5_eco_setup_in.spef
if {$step eq "setup"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_in
}
if {[llength $::lib_corners] > 1} {
  foreach corner $::lib_corners {
    read_spef -corner [string tolower $corner] $spef_in
  }
} else {
  read_spef $spef_in
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take when they are read. Read before the parasitics, that
# mean was 7 ps later at FF than sign-off's on route-14, and the ECO saw no
# hold miss at the 33 west inputs that sign-off found 7.1 ps short.
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $sdc_file

proc slew_violations {} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

set report_file $pnr_dir/reports/5_eco_$step.rpt
set report [open $report_file w]
puts $report [format "before_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "before_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "before_hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report "before_slew_pins [llength [slew_violations]]"
close $report

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# FLAVOURS
# From slowest to fastest. A flavour's cell is the same name with another
# suffix; dont-use masters are never chosen.
set flavours {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}
proc usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern "library/$name"]} {
      return 0
    }
  }
  return [expr {[get_lib_cells -quiet */$name] ne ""}]
}
# The flavour one step slower (direction -1) or faster (+1), or "".
proc next_flavour {master direction} {
  set parsed [flavour_of $master]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed base vt
  set index [expr {[lsearch $::flavours $vt] + $direction}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $::flavours $index]
  return [expr {[usable $name] ? $name : ""}]
}

# The worst setup and hold slack over all of a cell's pins, at any corner:
# every path through the cell passes one of them.
proc cell_slacks {cell} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [get_property $pin is_clock]} {
      continue
    }
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "" && $min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold]
}

# The largest slew at any load pin of a net, at any corner
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Swaps a cell to a flavour and keeps it only if the setup and hold slack
# through the cell stay at least as good as before or as their margins, and
# the given pin's slack of the given kind improves.
proc try_swap {cell new_master goal_pin goal_kind} {
  set old_master [get_property $cell ref_name]
  lassign [cell_slacks $cell] setup_before hold_before
  set goal_before [get_property [get_pins $goal_pin] $goal_kind]
  replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
  lassign [cell_slacks $cell] setup_after hold_after
  set goal_after [get_property [get_pins $goal_pin] $goal_kind]
  set setup_floor [expr {min($setup_before, $::eco_setup_margin)}]
  set hold_floor [expr {min($hold_before, 0.0)}]
  if {$goal_after > $goal_before && $setup_after >= $setup_floor && $hold_after >= $hold_floor} {
    return 1
  }
  replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
  return 0
}

# CLOCK BUFFER SWAPS
# The buffers from a sink's clock pin up to the first cell that is not a buffer
proc clock_buffers_above {pin} {
  set buffers {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      return $buffers
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return $buffers
    }
    lappend buffers [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

# The registers and SRAMs below a buffer, or "" where a clock gate is below it
proc clock_sinks_below {buffer_name} {
  set sinks {}
  set open_nets [list [get_nets -of_objects [get_pins -of_objects [get_cells $buffer_name] -filter "direction==output"]]]
  while {[llength $open_nets] > 0} {
    set open_nets [lassign $open_nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load_cell [get_cells -of_objects $load]
      set load_master [get_property $load_cell ref_name]
      if {[string match BUF* $load_master]} {
        lappend open_nets [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
      } elseif {[get_property $load is_clock] && ![string match ICG* $load_master]} {
        lappend sinks $load_cell
      } else {
        return ""
      }
    }
  }
  return $sinks
}

# Makes a clock buffer one flavour slower and keeps it only where the goal
# property of the goal pin grows, no setup or hold slack of a sink below gets
# worse than it was or than its margin, and no sink's clock pin becomes later
# or slower at SS than the latest and slowest clock pin of the design before
# the clock steps, so insertion delay, skew and clock slew keep their worst
# figures. Returns 1 when kept, 0 when undone, and -1 when the undo did not
# give the first value back.
proc slow_clock_buffer {buffer_name sinks goal_pin goal_property} {
  set buffer [get_cells $buffer_name]
  set old_master [get_property $buffer ref_name]
  set slower [next_flavour $old_master -1]
  if {$slower eq ""} {
    return 0
  }
  set goal_before [get_property [get_pins $goal_pin] $goal_property]
  set floors {}
  foreach sink $sinks {
    lassign [cell_slacks $sink] setup_before hold_before
    lappend floors [list [expr {min($setup_before, $::eco_setup_margin)}] [expr {min($hold_before, 0.0)}]]
  }
  replace_cell $buffer [lindex [get_lib_cells */$slower] 0]
  set keep [expr {[get_property [get_pins $goal_pin] $goal_property] > $goal_before}]
  foreach sink $sinks floor $floors {
    if {!$keep} {
      break
    }
    lassign [cell_slacks $sink] setup_after hold_after
    lassign $floor setup_floor hold_floor
    set sink_clock [get_pins -of_objects $sink -filter "is_clock==1"]
    if {$setup_after < $setup_floor || $hold_after < $hold_floor
        || [get_property $sink_clock arrival_max_rise] > $::latest_clock
        || [get_property $sink_clock slew_max_rise] > $::slowest_clock} {
      set keep 0
    }
  }
  if {$keep} {
    puts "ECO clock: $buffer_name $old_master -> $slower for $goal_pin"
    return 1
  }
  # With placement parasitics, a swap and its undo did not give the first
  # slack back; the clock steps stop if the extracted timing does that.
  replace_cell $buffer [lindex [get_lib_cells */$old_master] 0]
  set goal_undone [get_property [get_pins $goal_pin] $goal_property]
  if {abs($goal_undone - $goal_before) > 0.5} {
    puts "ECO clock: stopped, $goal_pin read $goal_before ps before $buffer_name was tried and $goal_undone ps after its undo"
    return -1
  }
  return 0
}

# REPAIR
if {$step eq "setup"} {
  # The global router watches every master swap once it is loaded; without it
  # the first swap stopped the resizer (signal 11 in addDirtyNet).
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp -skip_size_down \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
  set list [open $swap_list w]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $now} {
      puts $list "$name $now"
      incr swaps
    }
  }
  close $list
  set report [open $report_file a]
  puts $report "listed_swaps $swaps"
  puts $report [format "resizer_wns_ps %.1f" [sta::worst_slack -max]]
  close $report
  puts "ECO setup: $swaps swaps listed in $swap_list"
  exit
} elseif {$step eq "apply"} {
  set db [ord::get_db]
  set list [open $swap_list]
  while {[gets $list line] >= 0} {
    # Names hold backslashes, so the line is split as text, not as a list.
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
      error "eco: cannot read '$line'"
    }
    set inst [$block findInst $name]
    set new_master [$db findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
      error "eco: cannot apply '$line'"
    }
    $inst swapMaster $new_master
  }
  close $list
} else {
  # SETUP AT THE REGISTERS
  # The resizer's Vt pass in the setup step leaves the registers as they are,
  # and on route-9 each of the five worst paths ended on an LVT scan flop.
  # The registers at both ends of each path that misses setup are made
  # one flavour faster, each kept only where the endpoint's slack improves and
  # no setup or hold slack through the register gets worse than it was or than
  # its margin. No swap goes to SLVT once SLVT cells would pass the share set
  # above, below the specification's cap.
  set flavoured 0
  set slvt 0
  foreach inst [$block getInsts] {
    set parsed [flavour_of [[$inst getMaster] getName]]
    if {$parsed ne "" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr flavoured
      incr slvt [expr {[lindex $parsed 1] eq "SL"}]
    }
  }
  set register_swaps 0
  set setup_ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set path [$path_end path]
    set end_pin [get_full_name [$path pin]]
    set launch ""
    foreach pin [$path pins] {
      if {[$pin is_top_level_port]} {
        break
      }
      if {[get_property $pin is_clock]} {
        set launch [get_full_name [get_cells -of_objects $pin]]
        break
      }
    }
    lappend setup_ends [list $end_pin [get_full_name [get_cells -of_objects [get_pins $end_pin]]] $launch]
  }
  foreach setup_end $setup_ends {
    lassign $setup_end end_pin capture launch
    foreach cell_name [lsort -unique [list $capture $launch]] {
      if {$cell_name eq "" || [get_property [get_pins $end_pin] slack_max] >= 0} {
        continue
      }
      set cell [get_cells $cell_name]
      set faster [next_flavour [get_property $cell ref_name] 1]
      if {$faster eq "" || ([string match *_SL $faster] && 100.0 * ($slvt + 1) / $flavoured > $::eco_slvt_share)} {
        continue
      }
      set old_master [get_property $cell ref_name]
      if {[try_swap $cell $faster $end_pin slack_max]} {
        puts "ECO setup: $cell_name $old_master -> $faster for $end_pin"
        incr register_swaps
        incr slvt [expr {[string match *_SL $faster] - [string match *_SL $old_master]}]
      }
    }
  }
  puts "ECO setup: [llength $setup_ends] endpoints under 0 ps, $register_swaps registers made faster,\
    SLVT [format %.2f [expr {100.0 * $slvt / $flavoured}]]% of $flavoured cells"

  # CLOCK SKEW AT THE EARLY SINKS
  # Every clock buffer is SLVT, so a clock pin can only be made later. On
  # route-14's global routes the earliest SRAM clock pin came 87 ps before the
  # latest register, against the 80 ps limit. The buffers above each sink more
  # than skew_goal ps ahead of the latest one are made slower, lowest first,
  # up to its clock gate.
  set skew_goal 77.0
  set ::latest_clock 0.0
  set ::slowest_clock 0.0
  set sink_pins [all_registers -rise_clock clk -clock_pins]
  foreach pin $sink_pins {
    set ::latest_clock [expr {max($::latest_clock, [get_property $pin arrival_max_rise])}]
    set ::slowest_clock [expr {max($::slowest_clock, [get_property $pin slew_max_rise])}]
  }
  set early_floor [expr {$::latest_clock - $skew_goal}]
  set early_sinks {}
  foreach pin $sink_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $early_floor} {
      lappend early_sinks [list [get_full_name $pin] $arrival]
    }
  }
  set early_sinks [lsort -real -index 1 $early_sinks]
  set clock_stopped 0
  set skew_swaps 0
  foreach early_sink $early_sinks {
    set sink_pin [lindex $early_sink 0]
    foreach buffer_name [clock_buffers_above [get_pins $sink_pin]] {
      if {$clock_stopped || [get_property [get_pins $sink_pin] arrival_max_rise] >= $early_floor} {
        break
      }
      set sinks [clock_sinks_below $buffer_name]
      if {$sinks eq ""} {
        break
      }
      while {[get_property [get_pins $sink_pin] arrival_max_rise] < $early_floor} {
        set result [slow_clock_buffer $buffer_name $sinks $sink_pin arrival_max_rise]
        if {$result == 1} {
          incr skew_swaps
        } else {
          set clock_stopped [expr {$result < 0}]
          break
        }
      }
    }
  }
  set earliest 1e9
  foreach pin $sink_pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "ECO skew: %d sinks more than %.0f ps ahead of the latest at %.1f ps, %d clock buffers made slower,\
    sinks now %.1f to %.1f ps" [llength $early_sinks] $skew_goal $::latest_clock $skew_swaps $earliest $::latest_clock]

  # SETUP AT THE CAPTURE CLOCK
  # On route-14's global routes the worst paths launched at about 309 ps and
  # captured at about 260 ps, between branches of two clones of one gate. The
  # buffers above the capture register of each path that still misses setup
  # are made slower, lowest first, up to its clock gate.
  set capture_swaps 0
  set capture_ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set end_object [[$path_end path] pin]
    if {[$end_object is_top_level_port]} {
      continue
    }
    set end_pin [get_full_name $end_object]
    lappend capture_ends [list $end_pin [get_full_name [get_cells -of_objects [get_pins $end_pin]]]]
  }
  foreach capture_end $capture_ends {
    lassign $capture_end end_pin capture
    set clock_pin [get_pins -of_objects [get_cells $capture] -filter "is_clock==1"]
    if {$clock_stopped || [llength $clock_pin] != 1} {
      continue
    }
    foreach buffer_name [clock_buffers_above $clock_pin] {
      if {$clock_stopped || [get_property [get_pins $end_pin] slack_max] >= 0} {
        break
      }
      set sinks [clock_sinks_below $buffer_name]
      if {$sinks eq ""} {
        break
      }
      while {[get_property [get_pins $end_pin] slack_max] < 0} {
        set result [slow_clock_buffer $buffer_name $sinks $end_pin slack_max]
        if {$result == 1} {
          incr capture_swaps
        } else {
          set clock_stopped [expr {$result < 0}]
          break
        }
      }
    }
  }
  puts "ECO capture clock: [llength $capture_ends] endpoints under 0 ps, $capture_swaps clock buffers made slower"

  # SLEW AT EVERY CORNER
  # On route-8's extraction, one BUFx10 driving 81 pins missed the slew limit
  # at FF by 11 ps (signoff-3), where global routing had estimated it within
  # its margin. Each driver of such a pin is made one flavour faster, up to
  # four rounds.
  set slew_swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    set drivers [dict create]
    foreach pin_name [slew_violations] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
      }
    }
    dict for {cell_name pin_name} $drivers {
      set cell [get_cells $cell_name]
      set faster [next_flavour [get_property $cell ref_name] 1]
      if {$faster eq ""} {
        puts "ECO slew: $cell_name [get_property $cell ref_name] has no faster flavour"
        continue
      }
      # The goal is less slew, which the slack of the pin's slew check shows.
      set old_master [get_property $cell ref_name]
      lassign [cell_slacks $cell] setup_before hold_before
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      lassign [cell_slacks $cell] setup_after hold_after
      if {$hold_after >= min($hold_before, 0.0)} {
        puts "ECO slew: $cell_name $old_master -> $faster"
        incr swapped
      } else {
        replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
        puts "ECO slew: $cell_name kept as $old_master, hold through it would fall to $hold_after ps"
      }
    }
    incr slew_swaps $swapped
    puts "ECO slew round $round: [dict size $drivers] drivers of pins over the slew limit, $swapped made faster"
    if {$swapped == 0} {
      break
    }
  }

  # SLEW AT THE LOADS
  # On route-18's extraction, 16 load pins of one net missed the limit at FF by
  # up to 3.9 ps (signoff-13). The net has 102 loads, its BUFx10 driver is SLVT
  # and switches in 11 ps: the slew comes from the wire and its load. So each
  # load on a net that still has a pin over the limit takes the slowest flavour,
  # which has the least input capacitance, kept only where the net's worst slew
  # falls and setup and hold through the cell stay within their floors.
  set load_swaps 0
  set slow_nets [dict create]
  foreach pin_name [slew_violations] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne ""} {
      dict set slow_nets [get_full_name $net] 1
    }
  }
  set slowest_flavour [lindex $flavours 0]
  foreach net_name [dict keys $slow_nets] {
    set net [get_nets $net_name]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set old_master [get_property $cell ref_name]
      set parsed [flavour_of $old_master]
      if {$parsed eq "" || [lindex $parsed 1] eq $slowest_flavour} {
        continue
      }
      set slower [lindex $parsed 0]_ASAP7_75t_$slowest_flavour
      if {![usable $slower]} {
        continue
      }
      set slew_before [worst_load_slew $net]
      lassign [cell_slacks $cell] setup_before hold_before
      replace_cell $cell [lindex [get_lib_cells */$slower] 0]
      lassign [cell_slacks $cell] setup_after hold_after
      if {[worst_load_slew $net] < $slew_before && $setup_after >= min($setup_before, $::eco_setup_margin)
          && $hold_after >= min($hold_before, 0.0)} {
        incr load_swaps
      } else {
        replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
      }
    }
    puts [format "ECO slew loads: %s, worst load slew %.1f ps" $net_name [worst_load_slew $net]]
  }
  puts "ECO slew loads: [dict size $slow_nets] nets with a pin over the slew limit, $load_swaps loads made slower"

  # HOLD
  # The cells of each path that misses hold, its launch and capture registers
  # included, are made slower one flavour at a time.
  set hold_swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    # The path ends are freed by the next timing update, so every path is read
    # before the first swap.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set path [$path_end path]
      set end_pin [get_full_name [$path pin]]
      # The path's pins run from the endpoint back to the launch register's
      # clock pin, or to a port. Clock tree cells are never changed here.
      set path_cells {}
      set launch_register 0
      foreach pin [$path pins] {
        if {[$pin is_top_level_port]} {
          break
        }
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $path_cells $cell_name] < 0} {
          lappend path_cells $cell_name
        }
        if {[get_property $pin is_clock]} {
          set launch_register 1
          break
        }
      }
      # The logic between the registers first, then the launch register, then
      # the capture register, whose own hold time also changes.
      if {$launch_register && [llength $path_cells] > 1} {
        set cells [concat [lreverse [lrange $path_cells 1 end-1]] [lrange $path_cells end end] \
          [lrange $path_cells 0 0]]
      } else {
        set cells [concat [lreverse [lrange $path_cells 1 end]] [lrange $path_cells 0 0]]
      }
      lappend misses [list $end_pin $cells]
    }
    foreach miss $misses {
      lassign $miss end_pin cells
      foreach cell_name $cells {
        if {[get_property [get_pins $end_pin] slack_min] >= 0} {
          break
        }
        set cell [get_cells $cell_name]
        set slower [next_flavour [get_property $cell ref_name] -1]
        if {$slower ne "" && [try_swap $cell $slower $end_pin slack_min]} {
          puts "ECO hold: $cell_name -> $slower for $end_pin"
          incr swapped
        }
      }
    }
    incr hold_swaps $swapped
    puts "ECO hold round $round: [llength $misses] endpoints under 0 ps, $swapped cells made slower"
    if {$swapped == 0} {
      break
    }
  }
}

# CHECK
# Every change must be a flavour swap at the same place, onto a master with the
# same outline, pin shapes and obstructions on the routing layers.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set db [ord::get_db]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name is a new instance"
  }
  lassign [dict get $before $name] master x y
  set now [[$inst getMaster] getName]
  if {$now eq $master} {
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      error "eco: $name moved"
    }
    continue
  }
  set old_parsed [flavour_of $master]
  set new_parsed [flavour_of $now]
  if {$old_parsed eq "" || $new_parsed eq "" || [lindex $old_parsed 0] ne [lindex $new_parsed 0]
      || [list {*}[$inst getLocation]] ne [list $x $y]} {
    error "eco: $name changed from $master to $now or moved"
  }
  if {[master_shapes [$db findMaster $master]] ne [master_shapes [$inst getMaster]]} {
    error "eco: $master and $now differ in outline, pins or obstructions"
  }
  incr swaps
}
if {[$block getInsts] ne "" && [llength [dict keys $before]] != [llength [$block getInsts]]} {
  error "eco: the instance count changed"
}
puts "ECO $step: $swaps cells swapped to another Vt flavour in place"
# Every signal net with two or more pins must still have its wire. The
# router's design_is_routed gives only a yes or no; this count names the nets.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco: [$net getName] has no wire"
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets have no wire"
}
# Every wire must be as the input database had it, point for point.
set wires_after [wire_prints $block]
set changed {}
dict for {name data} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $data} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $wires_after] != [dict size $wires_before]} {
  error "eco: the wires of [llength $changed] nets changed, [join [lrange $changed 0 4] {, }] among them;\
    [dict size $wires_before] nets had a wire before and [dict size $wires_after] after"
}
puts "ECO $step: the wires of [dict size $wires_after] nets are as the input database had them"
write_db $output_db

# REPORTS
# The same extraction times the result, since no wire has changed.
# After the clock buffer swaps on route-14, the timer's worst slack read
# -434.4 ps while its path report and a new session read -23.2 ps, so every
# delay is found again before the figures.
sta::delays_invalid
set report [open $report_file a]
puts $report "swapped_cells $swaps"
if {$step eq "hold"} {
  puts $report "register_swaps $register_swaps"
  puts $report "skew_swaps $skew_swaps"
  puts $report "capture_clock_swaps $capture_swaps"
  puts $report "clock_swaps_stopped $clock_stopped"
  puts $report "slew_swaps $slew_swaps"
  puts $report "slew_load_swaps $load_swaps"
  puts $report "hold_swaps $hold_swaps"
}
puts $report [format "after_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "after_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "after_hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report "after_slew_pins [llength [slew_violations]]"
close $report
tee -append -file $report_file {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $report_file {report_checks -path_delay min -group_path_count 5 -format end}
