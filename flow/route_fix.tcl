set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# LAST VIOLATIONS, REROUTED
# The bounded detailed route can end with a few violations that its later
# passes no longer clear, because every pass keeps the wires of the nets
# around them. This stage takes the signal nets that the router's last report
# names, removes their wires, and routes them again around the wires that
# stand, keeping their route guides. Supply nets and fixed shapes are never
# touched. A clean route passes through unchanged.
read_db $pnr_dir/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set drc_report $pnr_dir/reports/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "route_fix: no router report $drc_report"
}
set markers 0
set nets {}
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      } elseif {![regexp {^(inst|obs|pin):} $source]} {
        error "route_fix: unparsed source '$source' in $drc_report"
      }
    }
  } elseif {[regexp {^\s*bbox = } $line] || [string trim $line] eq ""} {
    continue
  } else {
    error "route_fix: unparsed line '$line' in $drc_report"
  }
}
close $channel

set rerouted {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route_fix: net $name of the router's report is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts [format "ROUTE_FIX %d markers in the router's last report, %d signal nets rerouted" \
  $markers [llength $rerouted]]
foreach name $rerouted {
  puts "ROUTE_FIX net $name"
}

set passes [expr {[info exists ::env(ROUTE_FIX_PASSES)] ? $::env(ROUTE_FIX_PASSES) - 1 : 4}]
if {[llength $rerouted] > 0} {
  detailed_route -output_drc $pnr_dir/reports/5_route_fix_drc.rpt -droute_end_iter $passes -verbose 1 \
    -drc_report_iter_step 1
} else {
  close [open $pnr_dir/reports/5_route_fix_drc.rpt w]
}
check_antennas -report_file $pnr_dir/reports/5_route_fix_antennas.rpt
if {![design_is_routed]} {
  error "route_fix: the design has unrouted nets"
}
global_connect
write_db $pnr_dir/5_route_fix.odb
