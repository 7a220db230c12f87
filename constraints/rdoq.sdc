# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

switch -- $mode {
    func    { set period 1000 }
    flow    { set period 1000 }
    shift   { set period 5000 }
    default { error "rdoq.sdc: SIGNOFF_MODE must be func, shift or flow, not '$mode'" }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# SCAN ENABLE
if {$mode eq "func"} {
    # scan_en is static low in mission mode, so func holds it there. The shift
    # mode leaves it free, to be timed as a west input into every scan flop
    # and clock gate.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    # The flow leaves scan_en free so that shift paths get hold repair. It
    # switches only in test, with the clock at the 5000 ps shift period, so its
    # setup is relaxed to five mission cycles and its hold stays on the
    # launching edge. The shift mode times the same paths in one 5000 ps cycle
    # with the same budget, so sign-off checks what this multicycle assumes.
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs ship only a typical view, so their own delays carry 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Before the
# clock tree is built this is the ideal clock edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: coefficient stream, trial results, reset and scan
set west_inputs [get_ports {rst_n coef_in_valid coef_in_kind[*] coef_in_last coef_in_data[*] trial_out_ready scan_en scan_in[*]}]
set west_outputs [get_ports {coef_in_ready trial_out_valid trial_out_kind[*] trial_out_last trial_out_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east: level stream
set east_inputs [get_ports level_out_ready]
set east_outputs [get_ports {level_out_valid level_out_last level_out_data[*]}]
set_input_delay {*}$outside -max 400 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south and north: report chain
set report_inputs [get_ports {report_in_valid report_in_data[*] report_out_ready}]
set report_outputs [get_ports {report_in_ready report_out_valid report_out_data[*]}]
set_input_delay {*}$outside -max 350 $report_inputs
set_input_delay {*}$outside -min 0 $report_inputs
set_output_delay {*}$outside -max 350 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs
