set corner $::env(CORNER)

# DATABASE, LIBRARIES AND CONSTRAINTS
read_db $::env(ODB)
set ::lib_corners [list $corner]
source flow/read_liberty.tcl
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

source flow/port_timing.tcl
write_port_timing $::env(OUT) $corner
