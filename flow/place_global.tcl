set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
file mkdir $pnr_dir/reports

# DATABASE AND CONSTRAINTS
read_db $pnr_dir/2_floorplan.odb
source $flow_dir/read_liberty.tcl
# The flow mode leaves scan_en free, so its net is buffered like any other
# and shift paths get hold repair later. The func mode holds it at 0.
set ::SIGNOFF_MODE flow
set ::env(SIGNOFF_MODE) flow
read_sdc $sdc_file

# PARASITIC ESTIMATES
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree is routed.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops stay usable, so the resizer can size them after the swap.
set_dont_use [get_lib_cells $dont_use_cells]

# PADDING
# Scan flops and clock gates carry the most M1 pins. One free site on each side
# leaves their pins M2 access points that abutting cells would otherwise take.
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# SCAN SWAP
source $flow_dir/scan_swap.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS AND GATE CLONES
source $flow_dir/clone_gates.tcl
source $flow_dir/scan_stitch.tcl

write_db $pnr_dir/3_1_gpl.odb
