set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pnr/6_final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) ne ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/pnr/reports"}]

# LIMITS FROM THE SPECIFICATION
set insertion_limit 350.0
set skew_limit 80.0
set sram_count 6

set failures 0
set lines {}
proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc item {ok name detail} {
  global failures
  note [format "%s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures lines report_dir corner estimate
  if {$failures} {
    note "CLOCK CHECK FAILED at $corner: $failures items"
  } elseif {$estimate} {
    note "CLOCK CHECK PASSED at $corner on estimated parasitics, not a sign-off result"
  } else {
    note "CLOCK CHECK PASSED at $corner"
  }
  file mkdir $report_dir
  set report [open $report_dir/check_clock_[string tolower $corner].rpt w]
  puts $report [join $lines \n]
  close $report
  exit [expr {$failures ? 1 : 0}]
}

# INPUTS
if {$corner ni {SS FF}} {
  set corner [expr {$corner eq "" ? "none" : $corner}]
  item 0 corner "CORNER must be SS or FF, not $corner"
  finish
}
note "clock check at $corner on $database, parasitics [expr {$estimate ? "estimated from placement" : "from $spef"}]"
if {$estimate} {
  note "ESTIMATE: wires from placement, no routed parasitics, figures are estimates"
}
if {$estimate && $spef ne ""} {
  item 0 parasitics "both a SPEF file and estimated parasitics asked for"
  finish
}
if {!$estimate && $spef eq ""} {
  item 0 parasitics "no SPEF file given"
  finish
}
foreach path [concat [list $database] [expr {$estimate ? {} : [list $spef]}]] {
  if {![file isfile $path]} {
    item 0 input "$path is missing"
    finish
  }
}

# DATABASE, LIBRARIES AND CONSTRAINTS
# Only one corner is loaded, because with several the fast corner's arrivals
# get mixed into the slow corner's figures.
read_db $database
set ::lib_corners [list $corner]
source flow/read_liberty.tcl
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/rdoq.sdc

# PARASITICS
if {$estimate} {
  source flow/settings.tcl
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# A clock driver without parasitics would time as a bare pin load and look fast.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_drivers {}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  item 0 clock_parasitics "no annotation summary from report_parasitic_annotation"
  finish
}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[sta::find_pin $name] ne "NULL"} {
    set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  } else {
    item 0 clock_parasitics "unannotated driver '$name' not found in the netlist"
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[llength [get_property $load clocks]]} {
      lappend open_drivers $name
      break
    }
  }
}
item [expr {[llength $open_drivers] == 0}] clock_parasitics \
  "$unannotated unannotated drivers, [llength $open_drivers] on the clock [join [lrange $open_drivers 0 4] ", "]"

# SINKS
# Sinks are the clock pins of every flop and SRAM. Clock gate CLK pins are not
# sinks, because the registers behind each gate are, and the gates are listed
# apart.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
item [expr {[llength $srams] == $sram_count}] srams "[llength $srams] SRAM macros, $sram_count expected"

set flops 0
set registers {}
set sram_names [lmap name $srams {string map {\\ {}} $name}]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $clock_pins] != 1} {
    item 0 registers "$name has [llength $clock_pins] clock pins"
    continue
  }
  dict set registers [get_full_name $clock_pins] $name
  if {$name ni $sram_names} {
    incr flops
  }
}

set arrivals {}
set early {}
set untimed {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival >= 1e10} {
    lappend untimed $name
    continue
  }
  dict set arrivals $name $arrival
  dict set early $name [get_property $pin arrival_min_rise]
}

set missing [lsort [lmap name [dict keys $registers] {expr {[dict exists $arrivals $name] ? [continue] : $name}}]]
set sram_pins [lmap name $sram_names {expr {[dict exists $arrivals $name/clk] ? $name : [continue]}}]
item [expr {[llength $untimed] == 0}] timed "[llength $untimed] sinks without a clock arrival [join [lrange $untimed 0 4] ", "]"
item [expr {[dict size $arrivals] == $flops + $sram_count && [llength $missing] == 0}] sinks \
  "[dict size $arrivals] sinks on clk, $flops flops and $sram_count SRAM pins expected, unclocked [join [lrange $missing 0 4] ", "]"
item [expr {[llength $sram_pins] == $sram_count}] sram_pins "[llength $sram_pins] SRAM clk pins on clk"
if {[dict size $arrivals] == 0} {
  finish
}

# INSERTION AND SKEW
set order [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $order 0 1] first_sink first_arrival
lassign [lrange $order end-1 end] last_sink last_arrival
set skew [expr {$last_arrival - $first_arrival}]
set early_values [dict values $early]
note [format "%d sinks, late arrival of the rising clk edge at %s" [dict size $arrivals] $corner]
note [format "  min insertion %7.1f ps  %s" $first_arrival $first_sink]
note [format "  max insertion %7.1f ps  %s" $last_arrival $last_sink]
note [format "  early arrivals %.1f to %.1f ps, not checked" \
  [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values]]

set gates {}
foreach cell [get_cells -quiet -filter "is_clock_gate==1" *] {
  lappend gates [get_property [get_pins -of_objects $cell -filter "is_clock==1 && direction==input"] arrival_max_rise]
}
if {[llength $gates]} {
  note [format "  %d clock gates, CLK arrivals %.1f to %.1f ps, not sinks" [llength $gates] \
    [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
}

item [expr {$last_arrival <= $insertion_limit}] insertion \
  [format "%.1f ps at %s, limit %.0f ps" $last_arrival $last_sink $insertion_limit]
item [expr {$skew <= $skew_limit}] skew \
  [format "%.1f ps, %.1f to %.1f ps, limit %.0f ps" $skew $first_arrival $last_arrival $skew_limit]

finish
