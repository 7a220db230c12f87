proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc report_json {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format json -group_path_count 1
  return [string trim [sta::redirect_string_end]]
}

# The clock insertion and the worst path from each input and to each output,
# by edge, of the loaded corner, written as JSON.
proc write_port_timing {path corner} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks clk] period]
  set channel [open $path w]
  puts $channel "\{\"corner\": [json_string $corner], \"period\": $period,"

  # CLOCK INSERTION
  # Over every register and SRAM clock pin, in ps. Falling edges count from the
  # falling edge of the waveform.
  set sinks [all_registers -clock_pins]
  set insertion {}
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    set early [lmap pin $sinks {expr {[get_property $pin arrival_min_$edge] - $offset}}]
    set late [lmap pin $sinks {expr {[get_property $pin arrival_max_$edge] - $offset}}]
    lappend insertion "\"min_$edge\": [tcl::mathfunc::min {*}$early]" "\"max_$edge\": [tcl::mathfunc::max {*}$late]"
  }
  puts $channel "\"sinks\": [llength $sinks], \"insertion\": \{[join $insertion {, }]\},"

  # PORT PATHS
  # Input delays and the port budgets drop out later, because only the delays
  # after the port are used.
  set entries {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    set reports {}
    foreach edge {rise fall} {
      foreach delay {max min} {
        if {$direction eq "input"} {
          set report [report_json -${edge}_from $port -path_delay $delay]
        } else {
          set report [report_json -${edge}_to $port -path_delay $delay]
        }
        lappend reports "\"${delay}_$edge\": $report"
      }
    }
    lappend entries "[json_string $name]: \{\"direction\": [json_string $direction], [join $reports {, }]\}"
  }
  puts $channel "\"ports\": \{[join $entries ",\n"]\}\}"
  close $channel
  puts "port timing: [llength $entries] ports at $corner written to $path"
}
