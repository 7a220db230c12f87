set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/rdoq_synth.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rdoq.sdc"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
file mkdir $pnr_dir/reports

# LIBRARIES AND NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
source $flow_dir/read_liberty.tcl
read_verilog $netlist
link_design rdoq

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_height [expr {$die_pitches * $strap_pitch}]
set die_width [expr {$aspect_ratio * $die_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]

puts [format "FLOORPLAN cell area %.1f um2, SRAM area %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN die %.3f x %.3f um (%d strap pitches), utilization %.2f%%" \
  $die_width $die_height $die_pitches $utilization]

# The core keeps one row clear of the south edge and ten sites clear of the east and west edges,
# because pdngen drops the vias of a follow-pin rail on the die edge and makes the rail a block pin.
# It reaches the north edge, so the SRAMs flush with that edge still lie inside the core.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $row_height [expr {$die_width - $core_margin}] $die_height] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# SRAM COLUMNS
proc find_srams {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master under $pattern, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

lassign [find_srams fakeram_256x128 {^u_trial_buf[./]} 2] trial_buffer_0 trial_buffer_1
set store_srams [find_srams fakeram_256x64 {^u_store[./]} 3]
set cdf_misc [find_srams fakeram7_128x64 {^u_store[./]} 1]
set cdf_range [lsearch -inline -nocase -regexp $store_srams {range}]
if {$cdf_range eq ""} {
  error "no CDF range SRAM among $store_srams"
}
lassign [lsearch -all -inline -not -exact $store_srams $cdf_range] cdf_base_0 cdf_base_1

set sram_width 16.72
set column_x [expr {$die_width - $core_margin - $sram_width}]

# Columns step by whole M5 stripe pitches, so every SRAM edge sits at the same place in the stripe
# pattern, clear of the stripes. pdngen drops the M4 to M5 vias of a stripe along an SRAM edge.
set column_step [expr {4.32 * ceil(($sram_width + $channel_width) / 4.32)}]
# Stacked SRAMs keep a gap between them. Abutted, the lowest output pin of the upper SRAM (M4, 48 nm
# above its south edge) sat 48 nm from the M4 obstruction of the SRAM below, and on route-13 those
# two spots were the router's last two violations. Ten M4 pitches keep the pins on the same tracks.
set stack_gap 0.48
set sram_layout {}
set column_edges {}
foreach column [list \
    [list $trial_buffer_0 84.0] \
    [list $trial_buffer_1 84.0] \
    [list $cdf_base_0 42.0 $cdf_base_1 42.0] \
    [list $cdf_range 42.0 $cdf_misc 21.6]] {
  set top $die_height
  foreach {name height} $column {
    if {$top < $die_height} {
      set top [expr {$top - $stack_gap}]
    }
    set top [expr {$top - $height}]
    place_macro -macro_name $name -location [list $column_x $top] -orientation R0 -exact
    lappend sram_layout $name $column_x $top
    puts [format "FLOORPLAN %-40s x %8.3f y %8.3f" $name $column_x $top]
  }
  lappend column_edges $column_x $top

  set column_x [expr {$column_x - $column_step}]
}
set sram_west [lindex $column_edges end-1]

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels, so pin access and the hold buffers
# of the SRAM inputs find room there later. Legalization and repair may still use them.
foreach {east_x east_bottom} [lrange $column_edges 0 end-2] {west_x west_bottom} [lrange $column_edges 2 end] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($west_x + $sram_width) * $dbu)}] \
    [expr {round((min($east_bottom, $west_bottom) - $macro_halo) * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($die_height * $dbu)}]]
  $blockage setSoft
}

# M5 STRAPS
# pdn.tcl draws a VDD and VSS pair of M5 straps every pitch from the core's west edge. The north
# and south pins are on M5 too, and on route-10 the three report pins that fell under a pair
# left 20 of the router's last 26 violations, so those pins step past the pairs.
set m5_strap_offset 0.04
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_clearance 0.096

proc clear_of_straps {x} {
  global core_margin m5_strap_offset m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_clearance
  set first [expr {$core_margin + $m5_strap_offset}]
  set span [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set pair [expr {floor(($x - $first) / $m5_strap_pitch)}]
  foreach index [list [expr {$pair - 1}] $pair [expr {$pair + 1}]] {
    set left [expr {$first + $index * $m5_strap_pitch - $m5_strap_clearance - 0.012}]
    set right [expr {$first + $index * $m5_strap_pitch + $span + $m5_strap_clearance + 0.012}]
    if {$x > $left && $x < $right} {
      return 0
    }
  }
  return 1
}

# PINS
# Every pin is placed on a track by hand, so the report pins match across copies.
proc place_edge_pins {pins layer edge start step} {
  global die_width die_height
  set position $start
  foreach pin $pins {
    if {$edge in {north south}} {
      while {![clear_of_straps $position]} {
        set position [expr {$position + $step}]
      }
    }
    switch $edge {
      west  { set location [list 0 $position]; set size {0.240 0.024} }
      east  { set location [list $die_width $position]; set size {0.240 0.024} }
      south { set location [list $position 0]; set size {0.024 0.240} }
      north { set location [list $position $die_height]; set size {0.024 0.240} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# M4 and M5 tracks both sit at 0.012 + 0.048 n.
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

set pin_pitch 0.480
set middle [on_track [expr {$die_height / 2}]]
place_edge_pins clk M4 west $middle 0
place_edge_pins [concat rst_n scan_en [bus scan_in 8] [bus scan_out 8]] M4 west \
  [expr {$middle - 18 * $pin_pitch}] $pin_pitch

set coef_pins [concat coef_in_valid coef_in_ready [bus coef_in_kind 4] coef_in_last [bus coef_in_data 64]]
place_edge_pins $coef_pins M4 west [expr {$middle + 2 * $pin_pitch}] $pin_pitch

set trial_pins [concat trial_out_valid trial_out_ready [bus trial_out_kind 2] trial_out_last [bus trial_out_data 64]]
place_edge_pins $trial_pins M4 west \
  [expr {$middle - (20 + [llength $trial_pins]) * $pin_pitch}] $pin_pitch

set level_pins [concat level_out_valid level_out_ready level_out_last [bus level_out_data 64]]
set level_top [expr {$die_height - 84.0 - $macro_halo}]
set level_pitch [expr {min($pin_pitch, 0.048 * floor(($level_top - 2.0) / [llength $level_pins] / 0.048))}]
if {$level_pitch < 0.096} {
  error "no room for level_out pins below the trial buffers"
}
place_edge_pins $level_pins M4 east [on_track 1.0] $level_pitch

set report_out_pins [concat report_out_valid report_out_ready [bus report_out_data 32]]
set report_in_pins [concat report_in_valid report_in_ready [bus report_in_data 32]]
set report_x [on_track [expr {($sram_west - $macro_halo - ([llength $report_out_pins] + 4) * $pin_pitch) / 2}]]
place_edge_pins $report_out_pins M5 north $report_x $pin_pitch
place_edge_pins $report_in_pins M5 south $report_x $pin_pitch

# TAPS
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# REPORTS
set report [open $pnr_dir/reports/2_floorplan.rpt w]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "sram_area_um2 %.3f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
foreach {name x y} $sram_layout {
  puts $report [format "sram %s %.3f %.3f" $name $x $y]
}
close $report
report_design_area

write_db $pnr_dir/2_floorplan.odb
