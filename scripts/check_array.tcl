set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC_FILE)
set corner [string toupper $::env(CORNER)]
set out $::env(OUT)
set mutate [expr {[info exists ::env(MUTATE)] ? $::env(MUTATE) : ""}]
set started [clock seconds]

proc fail {text} {
  global corner
  puts "ARRAY CHECK FAILED at $corner: $text"
  exit 1
}

# INPUTS
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF"
}
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
if {$mutate ne "" && ![string is double -strict $mutate]} {
  fail "MUTATE must be a delay in ps, not '$mutate'"
}
file mkdir $out
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
puts "array check at $corner ($check) on $netlist and $spef"

# MACRO PORTS
set ports {}
set file [open $netlist]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s+rdoq\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);} $line -> direction range names]} {
    foreach name [split $names ,] {
      dict set ports [string trim $name] [list $direction $range]
    }
  }
}
close $file
if {![dict exists $ports clk]} {
  fail "no module rdoq with a clk port in $netlist"
}

# SEAM
# Every report_out_X pin on the north edge meets report_in_X on the south
# edge of the copy above, whichever way it points.
set seam {}
dict for {name port} $ports {
  if {![regexp {^report_out_(.+)$} $name -> suffix]} continue
  set partner report_in_$suffix
  if {![dict exists $ports $partner]} {
    fail "$name has no $partner to meet"
  }
  set directions [list [lindex $port 0] [lindex [dict get $ports $partner] 0]]
  if {$directions eq {output input}} {
    dict set seam seam_$suffix [list u_lower $name u_upper $partner [lindex $port 1]]
  } elseif {$directions eq {input output}} {
    dict set seam seam_$suffix [list u_upper $partner u_lower $name [lindex $port 1]]
  } else {
    fail "$name and $partner are both [lindex $directions 0]s"
  }
}
if {![dict size $seam]} {
  fail "no report_out ports in $netlist"
}

# TOP NETLIST
# Each top net lists the copy pins on it, bit by bit, so that the port
# parasitics of both copies can be joined below.
proc bits {name range} {
  if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    return [list $name]
  }
  set names {}
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set top_ports {clk}
set declarations {"  input clk;"}
set wires {}
set connections {u_lower {} u_upper {}}
set top_nets [dict create clk {}]
set top_port_bits [dict create clk input]
set port_bits {}
dict for {name port} $ports {
  lassign $port direction range
  foreach bit [bits $name $range] {
    dict set port_bits $bit $direction
  }
}
dict for {net joined} $seam {
  lassign $joined driver driver_port receiver receiver_port range
  lappend wires "  wire $range $net;"
  dict lappend connections $driver ".$driver_port\($net\)"
  dict lappend connections $receiver ".$receiver_port\($net\)"
  foreach net_bit [bits $net $range] driver_bit [bits $driver_port $range] receiver_bit [bits $receiver_port $range] {
    dict set top_nets $net_bit [list $driver $driver_bit $receiver $receiver_bit]
  }
  set joined_pins($driver,$driver_port) 1
  set joined_pins($receiver,$receiver_port) 1
}
dict for {name port} $ports {
  lassign $port direction range
  foreach copy {u_lower u_upper} {
    if {[info exists joined_pins($copy,$name)]} continue
    if {$name eq "clk"} {
      dict lappend connections $copy ".clk(clk)"
      dict lappend top_nets clk $copy clk
      continue
    }
    set top [string range $copy 2 end]_$name
    lappend top_ports $top
    lappend declarations "  $direction $range $top;"
    dict lappend connections $copy ".$name\($top\)"
    foreach top_bit [bits $top $range] bit [bits $name $range] {
      dict set top_nets $top_bit [list $copy $bit]
      dict set top_port_bits $top_bit $direction
    }
  }
}
set top_netlist $out/rdoq_array.v
set file [open $top_netlist w]
puts $file "module rdoq_array ([join $top_ports {, }]);"
puts $file [join $declarations \n]
puts $file [join $wires \n]
foreach copy {u_lower u_upper} {
  puts $file "  rdoq $copy ([join [dict get $connections $copy] {, }]);"
}
puts $file "endmodule"
close $file

# PORT PARASITICS
# sta looks up a net's parasitics on its top-level net, so the port nets that
# read_spef -path reads into each copy are never used and the port wires would
# time as bare pins. The port nets of both copies are joined per top net into
# one top-level SPEF instead, with their coupling to other nets grounded.
set names {}
set port_nets {}
set header {}
set section header
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set index [lindex [regexp -all -inline {\S+} $line] 1]
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    set section [expr {[dict exists $port_bits $name] ? "net" : "skip"}]
    set net [dict create index $index conn {} cap {} res {}]
    set part conn
    continue
  }
  switch -- $section {
    skip {}
    header {
      if {[string match {\*NAME_MAP*} $line]} {
        set section names
      } elseif {[string match {\**} $line]} {
        lappend header $line
      }
    }
    names {
      if {[string match {\*PORTS*} $line]} {
        set section skip
      } elseif {[regexp {^(\*\S+)\s+(\S+)\s*$} $line -> index name]} {
        dict set names $index $name
      }
    }
    net {
      switch -glob -- $line {
        {\*CONN*} { set part conn }
        {\*CAP*} { set part cap }
        {\*RES*} { set part res }
        {\*END*} {
          dict set port_nets $name $net
          set section skip
        }
        default {
          set words [regexp -all -inline {\S+} $line]
          if {[llength $words]} { dict lappend net $part $words }
        }
      }
    }
  }
}
close $file
foreach name [dict keys $port_bits] {
  if {![dict exists $port_nets $name]} {
    fail "$spef has no D_NET for port $name"
  }
}

set file [open $out/rdoq_array.spef w]
foreach line $header {
  puts $file [string map {{"rdoq"} {"rdoq_array"}} $line]
}
dict for {top halves} $top_nets {
  if {[dict exists $top_port_bits $top]} {
    set joint $top
    set conn [list "*P $top [expr {[dict get $top_port_bits $top] eq "input" ? "I" : "O"}]"]
  } else {
    set joint "$top:1"
    set conn {}
  }
  set node 1
  set grounded {}
  set resistors {}
  foreach {copy port} $halves {
    set net [dict get $port_nets $port]
    set index [dict get $net index]
    set renamed [dict create $port $joint]
    foreach words [dict get $net conn] {
      if {[lindex $words 0] ne "*I"} continue
      regexp {^(.*):([^:]+)$} [lindex $words 1] -> instance pin
      if {[dict exists $names $instance]} {
        set instance [dict get $names $instance]
      }
      dict set renamed [lindex $words 1] "$copy/$instance:$pin"
      lappend conn [join [lreplace $words 1 1 "$copy/$instance:$pin"]]
    }
    foreach words [concat [dict get $net cap] [dict get $net res]] {
      foreach token [lrange $words 1 end-1] {
        if {[string first "$index:" $token] == 0 && ![dict exists $renamed $token]} {
          dict set renamed $token "$top:[incr node]"
        }
      }
    }

    foreach words [dict get $net cap] {
      set nodes [lmap token [lrange $words 1 end-1] {
        expr {[dict exists $renamed $token] ? [dict get $renamed $token] : [continue]}
      }]
      if {[llength $nodes] != 1} {
        fail "$spef: capacitor '[join $words]' of $port has [llength $nodes] nodes on the net"
      }
      set local [lindex $nodes 0]
      set value [lindex $words end]
      if {[dict exists $grounded $local]} {
        set value [expr {[dict get $grounded $local] + $value}]
      }
      dict set grounded $local $value
    }
    foreach words [dict get $net res] {
      lassign $words id from to value
      if {![dict exists $renamed $from] || ![dict exists $renamed $to]} {
        fail "$spef: resistor '[join $words]' of $port leaves the net"
      }
      lappend resistors [list [dict get $renamed $from] [dict get $renamed $to] $value]
    }
  }
  puts $file "\n*D_NET $top [format %g [tcl::mathop::+ 0.0 {*}[dict values $grounded]]]\n*CONN"
  puts $file [join $conn \n]
  puts $file "*CAP"
  set count 0
  dict for {node value} $grounded {
    puts $file "[incr count] $node [format %g $value]"
  }
  puts $file "*RES"
  set count 0
  foreach resistor $resistors {
    puts $file "[incr count] [join $resistor]"
  }
  puts $file "*END"
}
close $file
unset names port_nets
puts "top netlist and port parasitics written in [expr {[clock seconds] - $started}] s"

# LIBRARIES AND DESIGN
# sta has suppress_msg where openroad has suppress_message, which the kit's
# Liberty suppressions call.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
set ::lib_corners [list $corner]
source flow/read_liberty.tcl
read_verilog $netlist
read_verilog $top_netlist
link_design rdoq_array
read_spef -path u_lower $spef
read_spef -path u_upper $spef
read_spef $out/rdoq_array.spef

# CONSTRAINTS
# The clock and derates come from the func mode of the macro's own SDC, and
# scan_en is held low in both copies as that mode holds it. The port budgets
# and drivers stand for the core and are left out.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set sections {}
set title ""
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^# ([A-Z][A-Z ]*)$} $line -> title]} continue
  dict append sections $title "$line\n"
}
close $file
foreach title {MODE CLOCK DERATES} {
  if {![dict exists $sections $title]} {
    fail "$sdc has no $title section"
  }
  eval [dict get $sections $title]
}
set_case_analysis 0 [get_ports {lower_scan_en upper_scan_en}]

# PARASITICS
# Only drivers of nets without loads, the unused SRAM read bits, may be left
# without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set first [lsearch -regexp $annotation {^Found \d+ unannotated}]
set last [lsearch -regexp $annotation {^Found \d+ partially}]
if {$first < 0 || $last < 0 || ![regexp {^Found 0 } [lindex $annotation $last]]} {
  fail "parasitics incomplete: [lindex $annotation $last]"
}
set bare 0
foreach line [lrange $annotation $first+1 $last-1] {
  if {[string trim $line] eq ""} continue
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    fail "no pin [string trim $line], listed as unannotated"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
    fail "[get_full_name $pin] drives loads but has no parasitics"
  }
  incr bare
}
puts "parasitics on every loaded net, $bare drivers without loads"

# SEAM NETS
set crossings {}
dict for {net joined} $seam {
  lassign $joined driver driver_port receiver receiver_port range
  foreach driver_bit [bits $driver_port $range] receiver_bit [bits $receiver_port $range] {
    set through [get_pins -quiet $receiver/$receiver_bit]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $driver/$driver_bit] -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $receiver/$receiver_bit] -filter "direction == input"]
    if {[llength $through] != 1 || [llength $drivers] != 1 || ![llength $loads]} {
      fail "$driver/$driver_bit to $receiver/$receiver_bit: [llength $drivers] drivers, [llength $loads] loads"
    }
    lappend crossings [list $through $drivers $loads]
  }
}
puts "[llength $crossings] seam nets"

# MUTATION
# The assigned delay replaces the extracted one, so it is set to the extracted
# delay plus MUTATE. The net derate still applies to it.
if {$mutate ne ""} {
  foreach crossing $crossings {
    lassign $crossing through drivers loads
    foreach load $loads {
      set edge [get_timing_edges -from $drivers -to $load]
      foreach side {min max} {
        foreach transition {rise fall} {
          set delay [expr {[get_property $edge delay_${side}_$transition] + $mutate}]
          set_assigned_delay -net -$side -$transition -from $drivers -to $load $delay
        }
      }
    }
  }
  puts "MUTATED: $mutate ps added to every seam wire"
}

# SEAM PATHS
set side [expr {$check eq "setup" ? "max" : "min"}]
set rows {}
set silent {}
foreach crossing $crossings {
  set through [lindex $crossing 0]
  set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    lappend silent [get_full_name $through]
  }
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_full_name $through] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
if {![llength $rows]} {
  fail "no timed path crosses the seam"
}
set rows [lsort -real -index 0 $rows]
set misses [llength [lmap row $rows {expr {[lindex $row 0] < 0 ? 1 : [continue]}}]]
lassign [lindex $rows 0] worst worst_through worst_start worst_end

# REPORT
set report $out/seam_[string tolower $corner].rpt
set file [open $report w]
puts $file "$check at $corner across the seam[expr {$mutate ne "" ? ", seam wires $mutate ps longer" : ""}]\n"
puts $file [format "%9s  %-28s %-64s %s" "slack ps" "seam pin" start end]
foreach row $rows {
  lassign $row slack through start end
  puts $file [format "%9.2f  %-28s %-64s %s" $slack $through $start $end]
}
foreach through $silent {
  puts $file [format "%9s  %-28s" "no path" $through]
}
close $file
report_checks -through $worst_through -path_delay $side -format full_clock_expanded \
  -fields {cap slew input_pins fanout} -digits 2 >> $report

puts "[llength $rows] paths through [llength $crossings] seam nets in [expr {[clock seconds] - $started}] s, listed in $report"
puts [format "%s  %-5s  %4d paths  worst %8.2f ps  %s -> %s" $corner $check [llength $rows] $worst $worst_start $worst_end]
if {[llength $silent]} {
  fail "no timed path through [join $silent {, }]"
}
if {$misses} {
  fail "$misses of [llength $rows] seam paths miss $check[expr {$mutate ne "" ? " (mutated)" : ""}]"
}
puts "ARRAY CHECK PASSED at $corner[expr {$mutate ne "" ? " (mutated)" : ""}]"
