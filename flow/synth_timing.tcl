set libraries [open $::env(SYNTH_LIBRARIES)]
foreach library [split [string trim [read $libraries]] \n] {
    read_liberty $library
}
close $libraries

read_verilog $::env(SYNTH_NETLIST)
link_design rdoq

# Ideal clock and no wire load: this bounds the logic depth only.
set ::SIGNOFF_MODE func
read_sdc constraints/rdoq.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# FAILING ENDPOINTS BY UNIT
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set path [lrange [split [lindex [split $pin /] 0] .] 0 end-1]
    set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "rdoq"}]
    set slack [get_property $path_end slack]
    if {![dict exists $failing $unit]} {
        dict set failing $unit [list 0 0.0]
    }
    lassign [dict get $failing $unit] count worst
    dict set failing $unit [list [incr count] [expr {min($worst, $slack)}]]
}
puts [format "%-40s %8s %10s" unit endpoints worst_ps]
foreach unit [lsort [dict keys $failing]] {
    lassign [dict get $failing $unit] count worst
    puts [format "%-40s %8d %10.1f" $unit $count $worst]
}
