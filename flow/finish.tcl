set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE AND CONSTRAINTS
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$pnr_dir/5_eco.odb"}]
read_db $routed_db
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# FINAL VIEWS
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
write_sdc $pnr_dir/6_final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef

# REPORTS
read_spef $pnr_dir/6_final.spef
set report_file $pnr_dir/reports/6_final.rpt
set report [open $report_file w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
tee -append -file $report_file {report_design_area}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 3}
tee -append -file $report_file {report_checks -path_delay min -group_path_count 3}
tee -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
