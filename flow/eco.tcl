set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# STEP
# Setup is repaired with SS alone, since the resizer with both corners loaded
# had not finished a first setup pass in 25 minutes. Hold is repaired next, at
# SS and FF, on the database that the setup step rerouted.
set step $::env(ECO_STEP)
switch $step {
  setup {
    set input_db $pnr_dir/5_route.odb
    set output_db $pnr_dir/5_eco_setup.odb
    set ::lib_corners {SS}
  }
  hold {
    set input_db $pnr_dir/5_eco_setup.odb
    set output_db $pnr_dir/5_eco.odb
    set ::lib_corners {SS FF}
  }
  default {
    error "eco: ECO_STEP must be setup or hold, not '$step'"
  }
}

# DATABASE AND CONSTRAINTS
read_db $input_db
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# EXTRACTED TIMING
# The kit's rules have one RC corner, which every timing corner reads.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $::lib_corners] > 1} {
    foreach corner $::lib_corners {
      read_spef -corner [string tolower $corner] $spef
    }
  } else {
    read_spef $spef
  }
}

define_process_corner -ext_model_index 0 X
read_extraction $pnr_dir/5_eco_${step}_in.spef
set report_file $pnr_dir/reports/5_eco_$step.rpt
set report [open $report_file w]
puts $report [format "before_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "before_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "before_hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Pin swaps, gate clones and buffer removal change nets without changing a
# cell's master or place, so the step below would miss them. They are left out.
# Rebuffering is left out of the setup step too: on route-8's routed database
# it stopped with RSZ-0074 (a tree from global routes that reached one of a
# net's two pins), so the setup step sizes cells and swaps their Vt only.
global_route -start_incremental
if {$step eq "setup"} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_buffering
} else {
  # SLEW AT EVERY CORNER
  # On route-8's extraction, one BUFx10 driving 81 pins missed the slew limit
  # at FF by 11 ps (signoff-3), where global routing had estimated it within
  # its margin. Each driver of a pin over a limit at SS or FF is sized up to
  # the next drive of its own family and Vt. Buffering is not used here: it
  # needs a tree from global routes, which RSZ-0074 showed to be unreliable
  # on a routed database.
  proc drive_strength {name} {
    if {![regexp {^[A-Z0-9]+x(p?)([0-9]+)(p([0-9]+))?f?_} $name -> point whole - fraction]} {
      return -1
    }
    if {$point eq "p"} {
      return [expr "0.$whole"]
    }
    return [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
  }
  # A driver is sized up one drive at a time, for up to four rounds.
  for {set round 1} {$round <= 4} {incr round} {
    with_output_to_variable slew_report {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach line [split $slew_report \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] [list $cell [get_property $cell ref_name]]
      }
    }
    set upsized 0
    dict for {cell_name entry} $drivers {
      lassign $entry cell master
      if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family vt]} {
        continue
      }
      set strength [drive_strength $master]
      set choice ""
      set choice_strength 1e9
      foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        set candidate [drive_strength $name]
        if {$candidate <= $strength || $candidate >= $choice_strength} {
          continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern "library/$name"]} {
            set barred 1
          }
        }
        if {!$barred} {
          set choice $name
          set choice_strength $candidate
        }
      }
      if {$choice ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$choice] 0]
        puts "ECO slew: $cell_name $master -> $choice"
        incr upsized
      }
    }
    puts "ECO slew round $round: [dict size $drivers] drivers of pins over the slew limit, $upsized sized up"
    if {$upsized == 0} {
      break
    }
  }
  repair_timing -hold -hold_margin $hold_margin
}

# Cells that kept their master and place are locked while the new and resized
# ones are legalized, so that the legalizer moves nothing else.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a changed, moved or new cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $step: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
# The routed database may still hold violations from its bounded route, and
# the router works on all of them, so the ECO's route is bounded too. Its
# first pass covers the whole die again: on route-8 it had done a tenth in
# 14 minutes at 6 threads. ECO_ROUTE_PASSES sets another bound.
set eco_route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) - 1 : 2}]
if {[dict size $touched] > 0} {
  detailed_route -output_drc $pnr_dir/reports/5_eco_${step}_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
}
check_antennas -report_file $pnr_dir/reports/5_eco_${step}_antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $output_db

# REPORTS
read_extraction $pnr_dir/5_eco_$step.spef
set report [open $report_file a]
puts $report "touched_nets [dict size $touched]"
puts $report [format "after_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "after_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "after_hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
