set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# STANDARD CELLS AT SS
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAMS
# Only a typical view exists, so the SDC derates these cells by 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
