set flow_dir [file dirname [file normalize [info script]]]
set view $::env(VIEW)
set database $::env(ODB)
set out $::env(OUT)
set source_note "from [file normalize $database] by flow/handoff_views.tcl"

read_db $database
set block [ord::get_db_block]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

switch $view {
  lef {
    # ABSTRACT
    # The bloated abstract covers each used layer with one obstruction. The
    # supply rail on the north edge and its via stack reach up to 23 nm past
    # the die, so the obstructions are clipped to the outline to keep stacked
    # copies apart. M8 and M9 hold only the supply straps, which are pins, so
    # they get no obstruction and the encoder core can route over the macro.
    set raw $::env(RAW_LEF)
    write_abstract_lef -bloat_occupied_layers $raw

    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    lassign $die_box die_left die_bottom die_right die_top

    set lines {}
    set section ""
    set layer ""
    set clipped 0
    foreach line [split [string trimright [read_file $raw] \n] \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        OBS { set section obs; set layer "" }
        END { if {$section eq "obs"} { set section "" } }
        LAYER { set layer [lindex $words 1] }
      }
      if {$section eq "obs" && $layer in {M8 M9}} {
        continue
      }
      if {$section eq "obs" && [lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] left bottom right top
        set box [list [expr {max($left, $die_left)}] [expr {max($bottom, $die_bottom)}] \
          [expr {min($right, $die_right)}] [expr {min($top, $die_top)}]]
        if {$box ne [list $left $bottom $right $top]} {
          incr clipped
        }
        set line [format "     RECT  %s ;" [join [lmap value $box {format %.3f $value}] " "]]
      }
      lappend lines $line
    }
    write_file $out "[join $lines \n]\n"
    puts "abstract: $clipped obstructions clipped to the die $die_box"
  }

  netlist {
    # NETLISTS
    write_verilog $out
    write_verilog -include_pwr_gnd $::env(OUT_PG)
  }

  sdc {
    # CONSTRAINTS
    set mode $::env(MODE)
    set ::lib_corners {SS FF}
    source $flow_dir/read_liberty.tcl
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF)

    set means {}
    foreach corner {ss ff} {
      lappend means [format "%s %.1f ps" [string toupper $corner] [mean_clock_arrival clk $corner]]
    }
    set raw $out.raw
    write_sdc -no_timestamp $raw
    set header [join [list \
      "# rdoq constraints in $mode mode, written $source_note" \
      "# from $::env(SDC_FILE) with routed parasitics at SS and FF." \
      "# Port budgets count from the clock at their reference register pin, the one nearest the" \
      "# mean register clock arrival ([join $means {, }] after the clk pin)."] \n]
    write_file $out "$header\n[read_file $raw]"
    file delete $raw
  }

  liberty {
    # TIMING MODEL
    # One corner a session: with several loaded, every corner's model gets
    # the slow corner's clock-to-output delays.
    set corner [string toupper $::env(CORNER)]
    set work $::env(WORK)/lib_[string tolower $corner]
    file mkdir $work
    set ::lib_corners [list $corner]
    source $flow_dir/read_liberty.tcl
    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    read_spef $::env(SPEF)
    write_timing_model -library_name rdoq_[string tolower $corner] -cell_name rdoq $work/raw.lib

    # write_timing_model leaves the derates out. The macro's port timing is
    # taken with and without them, and the difference goes into each arc.
    source $flow_dir/port_timing.tcl
    write_port_timing $work/derated.json $corner
    unset_timing_derate
    write_port_timing $work/nominal.json $corner

    if {$corner eq "TT"} {
      set sram_note "The SRAMs' typical view is used with the 10% derate of the constraints."
    } else {
      set sram_note "This model is an estimate: the SRAMs have only a typical view, derated 10% each way in the constraints."
    }
    set early_out [file rootname $out]_early.lib
    set notes [list \
      "   with its SPEF and constraints/rdoq.sdc less set_driving_cell and the scan_en case analysis." \
      "   $sram_note" \
      "   Arcs hold the constraints' derates (5%, SRAMs 10%), added to the output of write_timing_model" \
      "   by scripts/derate_model.py from the macro's own paths, at 5 fF for clock-to-output." \
      "   This cell must not be derated again. Input arcs assume a sharp edge at the pin." \
      "   scan_en arcs are single-cycle, where the constraints allow it five."]
    write_file $work/header.txt "[join [concat \
      [list "/* rdoq timing model at $corner for max delays, mode func, written $source_note"] $notes \
      [list "   Clock-to-output arcs are the latest arrival. Read with read_liberty -max, beside" \
        "   [file tail $early_out] with -min. */"]] \n]\n"
    write_file $work/early_header.txt "[join [concat \
      [list "/* rdoq timing model at $corner for min delays, mode func, written $source_note"] $notes \
      [list "   Clock-to-output arcs are the earliest arrival, and every other arc is as in" \
        "   [file tail $out]. Read with read_liberty -min, beside [file tail $out] with -max. */"]] \n]\n"
    exec python3 scripts/derate_model.py --raw $work/raw.lib --derated $work/derated.json \
      --nominal $work/nominal.json --header $work/header.txt --out $out \
      --early-header $work/early_header.txt --early-out $early_out >@ stdout 2>@ stderr
  }

  default {
    error "VIEW must be lef, netlist, sdc or liberty, not $view"
  }
}
