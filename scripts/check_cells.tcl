set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pnr/6_final.odb"}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/pnr/reports"}]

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
  global failures lines report_dir
  note [expr {$failures == 0 ? "CELL CHECK PASSED" : "CELL CHECK FAILED: $failures items"}]
  file mkdir $report_dir
  set report [open $report_dir/check_cells.rpt w]
  puts $report [join $lines \n]
  close $report
  exit [expr {$failures ? 1 : 0}]
}

note "cell check on $database"
if {![string is double -strict $slvt_limit] || $slvt_limit <= 0 || $slvt_limit > 100} {
  item 0 slvt_limit "'$slvt_limit' is not a percentage"
  finish
}
if {![file isfile $database]} {
  item 0 database "$database is missing"
  finish
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]

# COUNT BY FLAVOUR
# Fill and decap cells are left out by name as well as by class, because the
# SRAM-flavour decaps are plain CORE cells in the kit.
set flavours {L LVT R RVT SL SLVT}
set counts {L 0 R 0 SL 0}
set left_out {macros 0 taps 0 fill 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out taps
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    dict incr left_out fill
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    dict incr counts $suffix
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
item [expr {[llength $unknown] == 0}] flavours "[llength $unknown] cells of no known flavour [join [lrange $unknown 0 4] ", "]"
item [expr {[dict get $left_out macros] == 6}] srams "[dict get $left_out macros] SRAM macros left out, 6 expected"
item [expr {$total > 0}] cells [format "%d standard cells counted, %d well taps and %d fill or decap cells left out" \
  $total [dict get $left_out taps] [dict get $left_out fill]]
if {$total == 0} {
  finish
}

note [format "%-6s %8s %8s" flavour cells share]
dict for {suffix flavour} $flavours {
  note [format "%-6s %8d %7.2f%%" $flavour [dict get $counts $suffix] [expr {100.0 * [dict get $counts $suffix] / $total}]]
}
note [format "%-6s %8d" total $total]

set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
item [expr {$slvt_share <= $slvt_limit}] slvt_share [format "%.2f%% of %d cells, limit %s%%" $slvt_share $total $slvt_limit]

finish
