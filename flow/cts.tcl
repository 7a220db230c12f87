set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# DATABASE AND CONSTRAINTS
read_db $pnr_dir/3_place.odb
source $flow_dir/read_liberty.tcl
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the flops. They come off the clock net here and go back on the leaf
# net of their own wrapper's registers once the tree is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

foreach inst $srams {
  set name [$inst getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set reference [$block findInst "${wrapper}.request_q\$_SDFF_PN0_"]
  if {$reference eq "NULL"} {
    error "cts: no request register beside $name"
  }
  [$inst findITerm clk] connect [[$reference findITerm CLK] getNet]
}
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

write_db $pnr_dir/4_cts.odb

# REPORTS
set report_file $pnr_dir/reports/4_cts.rpt
set report [open $report_file w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
tee -append -file $report_file {report_clock_latency -clock clk}
tee -append -file $report_file {report_clock_skew}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $report_file {report_checks -path_delay min -group_path_count 3 -format end}
