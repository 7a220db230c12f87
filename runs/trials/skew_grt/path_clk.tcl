read_db $::env(ODB)
source /work/main/flow/read_liberty.tcl
set ::SIGNOFF_MODE flow; set ::env(SIGNOFF_MODE) flow; set ::clock_tree_built 1
read_sdc /work/main/constraints/rdoq.sdc
source /work/main/flow/settings.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
report_checks -path_delay max -to {u_trial.u_eob_seq.res_cost[20]$_DFFE_PP_/D} -format full_clock_expanded -fields {slew cap fanout}
foreach p [list {u_trial.u_eob_seq.res_cost[20]$_DFFE_PP_/CLK} {u_trial.u_eob_seq.run_u[28]$_DFF_P_/CLK}] {
  set pin [get_pins $p]
  puts "$p max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]"
}
report_timing_derate
