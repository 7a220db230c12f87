source $::env(SCRIPTS_DIR)/synth.tcl

# UNIT COUNTS
tee -q -o $::env(REPORTS_DIR)/synth_units.json stat -json

# FLAT NETLIST
# Mapped cells have private names, which lose their unit on flattening. Give
# them public ones first, so that every flat name starts with its instance path.
yosys rename -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
check -assert -mapped
tee -q -o $::env(REPORTS_DIR)/synth_flat_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/rdoq_synth.v

set libraries [open $::env(RESULTS_DIR)/libraries.txt w]
puts $libraries [join $::env(LIB_FILES) \n]
close $libraries
