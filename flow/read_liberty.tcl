set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# CORNERS
# One corner (SS unless ::lib_corners says otherwise) is read as the default
# corner. Several are read as named corners, for hold repair at SS and FF.
set lib_corners [expr {[info exists ::lib_corners] ? $::lib_corners : {SS}}]
set corner_option {}
if {[llength $lib_corners] > 1} {
  define_corners {*}[string tolower $lib_corners]
}

# STANDARD CELLS AND SRAMS
# The SRAMs have only a typical view, so the SDC derates those cells by 10%
# and every corner reads the same file.
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    set corner_option [list -corner [string tolower $corner]]
  }
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}
