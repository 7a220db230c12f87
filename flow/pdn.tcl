# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 straps are the block pins. A VDD and VSS pair every 10.8 um meets the encoder core's
# grid, with VDD centred 2.7 um and VSS 8.1 um past each multiple of 10.8 from the die origin.
# Offsets count from the core origin (0.54, 0.27). The M6 offset keeps every pair off the core edges
# for an even or odd number of strap pitches.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 stripes every 4.32 um. At 2.16 um their M2 to M5 via stacks on every rail
# caused a third of the violations left after detailed routing (M3 spacing to
# the stack's landing pads), while IR drop read 0.82% of the 3% allowed. The floorplan sets their
# pitch and offset, and keeps the north and south pins clear of them.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.16 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.43 -starts_with POWER \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.16 -starts_with POWER \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 spacing rule (45 nm, against 34 as pdngen places them) and the M8 to
# M9 wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The core M5 stripes cross each SRAM and pick up its M4 rails. Their offset keeps them 0.3 um or
# more from the SRAM edges, which the floorplan steps by whole 4.32 um stripe pitches.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
