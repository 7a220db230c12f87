set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "the netlist has no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# FLOP SWAP
# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt. Both keep QN = !D when
# SE is low, so the function is unchanged. SI is tied to the flop's own D until the chains are
# stitched after the clock tree.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
global_connect

# REMAINING FLOPS
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain_flops "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "SCAN swapped $swapped flops, [llength $plain_flops] without a scan twin"
foreach flop [lrange $plain_flops 0 19] {
  puts "SCAN not swapped: $flop"
}
