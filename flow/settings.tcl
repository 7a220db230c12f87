# FLOORPLAN
# The die is the specification's outline, set at RTL freeze from 54% of that
# netlist on whole strap pitches. Later RTL changes fill it a little more.
set die_pitches 12               ;# 129.6 x 207.36 um
set strap_pitch 10.8             ;# M8 and M9 pair pitch of the encoder core
set aspect_ratio 1.6
set site_name asap7sc7p5t
set row_height 0.27
set core_margin 0.54
set macro_halo 2.0               ;# rows cut this far around every SRAM
set channel_width 12.0           ;# between SRAM columns, at least 10
set tap_cell TAPCELL_ASAP7_75t_L

# CELLS
# AO221, AO33, OA33 and AO32x1 leave few M2 access points that a neighbour's wire does
# not block. In route-5's first detailed pass they carried about a third of the M1 and M2
# violations with 2% of the cells, so they are kept out with the other unused masters.
# With those out, AO222x2 and OA222x2 led route-8's third-pass M1 and M2 faults charged to
# cells (0.56 and 0.29 a cell, against 0.1 or less for every other master), so they go too.
set dont_use_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */AO221x* */AO33x* */OA33x* */AO32x1_*
  */AO222x* */OA222x*}

# PLACEMENT
set place_density 0.62
set padded_masters {SDFH* ICG*}
set padding_sites 1
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# CLOCK TREE
# Placement cuts every gate into clones of gate_group_size registers for the scan order. The tree
# stage merges them again and hangs whole gates on a trunk of its own near the root, with the
# balancing delay below the gates, where it stops when the enables are low.
set gate_group_size 20           ;# registers on one clock gate clone at placement
set gate_region_size 200         ;# registers on one whole gate or regional clone in the tree
set gate_critical_size 40        ;# registers on a clone of a gate short of enable slack
set gate_enable_reserve 200      ;# ps of ideal-clock enable slack a whole gate needs near the root
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_spine_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_spine_size 3           ;# taps or spines below one spine buffer
set clock_tap_size 6             ;# gate and ungated root pins on one tap
set ungated_buffer BUFx8_ASAP7_75t_SL
# After the RTL gating only 120 registers run free, spread over the die. On one root (cts-13)
# they were the latest sinks, up to 355.3 ps at SS, and padded every gate to them.
set ungated_group_size 30        ;# registers below one ungated root
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_stage_delay 20.0       ;# ps at SS, BUFx4 into BUFx4 on a short wire
set clock_cluster_slack 100      ;# ps, ideal-clock setup slack under which a gate's registers share a clone
set clock_leaf_reach 70          ;# um, farthest register from its leaf buffer before the buffer moves
set enable_margin 10             ;# ps at SS, enable slack before repair
set gate_late_limit 0            ;# ps at SS, how late a gate's registers may come for its enable
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_buffer_delay 45         ;# ps at SS, BUFx8 into an SRAM clock pin (25 fF)
set clock_wire_delay 0.00166     ;# ps per um2, Elmore delay of an M5 wire (19.3 ohm/um, 0.172 fF/um)
set sram_source_distance 100     ;# um, from a tree net driver to an SRAM clock pin
# The SRAM pins count in the 80 ps skew target. With a 100 ps lead on the mean register arrival
# (cts-9), route-5 needed 964 hold buffers against route-4's 1,760, but skew at SS read 105.7 ps.
# The pins are therefore aimed this far ahead of the earliest register. The registers spread over
# about 45 ps at SS, which leaves the lead and the SRAM tolerance 35 ps of the skew target.
# On route-8's extraction the skew at SS read 81.7 ps, from an SRAM pin at 253.2 ps to the
# latest register at 334.9 ps, so the lead is 5 ps shorter than there.
set sram_clock_lead 10           ;# ps at SS
set sram_clock_tolerance 10      ;# ps at SS, SRAM pin arrival against its aim
set hold_margin 10               ;# ps, at SS and FF after the tree
# The input ports' hold counts from the mean clock arrival, which routing does not move, while
# the capture clock at the west input registers came out 12 ps later on route-14's extraction than
# on its global routes: 14 inputs missed hold at FF by 2.0 ps after a 10 ps repair margin.
set port_hold_margin 15          ;# ps, added to hold_margin on input ports for the repair on global routes
# Six nets from x1 drivers over 71 to 122 um of wire met the 320 ps slew limit on the flow's
# estimates and missed it on route-4's extraction, by up to 46 ps.
set slew_margin 20               ;# percent of the slew limit, after the tree and on global routes

# ROUTING
# Global-route capacity held back on each layer. M2 and M3 carry the pin
# access and most vias: route-1, at 0.25 on every layer, left 33,955
# detailed-route violations, two thirds on M2 and M3, with M4 to M7 a third
# used or less.
# Route-4's global routes used M2 at 54%, M3 at 48%, M4 at 41% and M5 to M7 at 24% or less, and
# its detailed route left 40% of its violations on M2 and 16% on M4 (M3's are mostly at supply via
# stacks), so M2 and M4 are held back further and long routes go up.
set route_adjustments {M2 0.55 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set droute_end_iter 64

# ECO
set eco_setup_margin 5          ;# ps, on extracted routes
