Siping-RDOQ integration notes
=============================

The macro ``rdoq`` is placed eight times in a column of the encoder core, one
copy per tile column. These notes give what the core needs to place, power,
clock and time the column. The figures come from route-5, the best routed
database so far, through ``make handoff`` (the views) and the sign-off run
signoff-2 (timing, power and drop). Route-5 is not signed off: its routing
still has rule violations and shorts (see the README), so every figure below
is a development figure until a signed-off database replaces it.

Placement
---------

The die is 207.36 x 129.6 um, 12 pitches of the core's 10.8 um strap grid
high. Copies are stacked north to south in R0, with no gap, so that the
report chain runs from each copy's north edge into the south edge of the copy
above. The SRAMs stand along the north edge at the east side, and their
columns leave no routing channel that the core may use.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
   * - west
     - M4
     - 159 (coefficient stream, trial results, ``clk``, ``rst_n``, scan)
     - y 22.08 to 99.384 um, ``clk`` at y 64.8 um
   * - east
     - M4
     - 67 (level stream)
     - y 1.008 to 32.712 um
   * - north
     - M5
     - 34 (``report_out_*``)
     - x 40.512 to 56.376 um
   * - south
     - M5
     - 34 (``report_in_*``)
     - the north pins' x offsets

Every pin is 0.024 um wide and 0.24 um deep, on a 0.48 um pitch. The
north and south pins sit at the same x offsets, so a copy's outputs meet the
inputs of the copy above by abutment. ``make check-stack`` stacks two copies
from the LEF and checks this pin for pin, and checks that the straps continue
across the seam.

The LEF's obstructions cover M1 to M7 over the whole die, clipped to the
outline. M8 and M9 carry only the supply straps, so the core may route over
the macro on those layers between the straps. The M1 and M2 supply rail on
the north edge and its vias reach up to 23 nm past the die in the GDS. The
clipped LEF does not show this, and no DRC has been run across a seam.

Power
-----

The macro's supply pins are its M8 and M9 straps, 1.6 um wide, one VDD and
one VSS strap every 10.8 um. VDD straps sit 2.7 um and VSS straps 8.1 um
past each multiple of 10.8 um, from the die's lower left corner.

- M9 runs north to south, 19 VDD and 19 VSS straps over the full height.
- M8 runs east to west, 12 VDD and 12 VSS straps over the full width.

The core's own M8 and M9 grid must use the same pitch and offsets. A copy
draws 64.8 mW at TT on the workload bench run (signoff-2), of which the SRAMs'
stated figures are 44.9 mW. Static drop inside the macro, fed at its M9
pins as ideal supplies, is 1.03% (7.2 mV, on VSS) at that power, which leaves
1.97% of a 3% rail budget for the core's grid and bumps.

Idle power (no valid input) was 25.9% of full load on route-4, against the
specification's 15%. The RTL now gates 529 more registers, which took the
ratio on the synthesized netlist with ideal clocks from 19.0% to 9.6%. No
routed database has that RTL yet, so the routed figure is not known.

Clock
-----

``clk`` is the only clock. The tree inside the macro starts at a buffer
beside the pin. The core must deliver ``clk`` to all eight copies with equal
arrival, because every port budget counts from the mean clock arrival at the
macro's registers.

.. list-table:: Insertion delay from the clk pin, route-5, with the 5% derate
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - mean at the registers
   * - SS
     - 166.7 ps
     - 302.1 ps
     - 271.1 ps
   * - FF
     - 117.7 ps
     - 206.5 ps
     - 177.7 ps

A difference ``d`` between the clock arrivals at two adjacent copies' pins
shifts every report hop between them by ``d``. Every output leaves with at
least 37 ps of hold margin at FF beyond its minimum budget (signoff-2), so
the core should hold the spread between adjacent copies well under that.
For setup, a report hop from the latest clock-to-output of the lower copy
(636.6 ps at SS) to the largest setup time of the upper one (84.5 ps) takes
721 ps of the 970 ps that the uncertainty leaves.

Budgets
-------

Each interface is timed against an outside delay from the mean clock arrival
at the registers. The minimum delay is 0 ps on every port.

.. list-table:: Port budgets (maximum outside delay)
   :header-rows: 1

   * - interface
     - ports
     - budget
   * - west
     - coefficient stream, trial results, ``rst_n``, ``scan_en``, scan
     - 450 ps
   * - east
     - level stream
     - 400 ps
   * - south and north
     - report chain
     - 350 ps

The Liberty models give each port's arcs against ``clk`` at the pin, so the
core times the column with them and needs no budget. ``scan_en`` has a
5000 ps budget in the shift mode, where the shift clock runs at 200 MHz.

Scan and reset
--------------

The macro has eight chains from ``scan_in[i]`` to ``scan_out[i]``. Every
link is an inverting scan flop, so a chain of odd length inverts. On route-5
chain 0 has 1,237 flops and chains 1 to 7 have 1,238 each, so chain 0
returns the inverse of its input and the others the input itself. The chains
are stitched after placement, so their lengths change with each netlist. The
manifest's netlist is the reference.

``rst_n`` is synchronous and registered at the pin. It must be held low for
at least four cycles, and the macro takes words from the fifth cycle after
it rises (interface specification, Reset).

Views
-----

``make handoff`` builds every view from the finished database into
``build/handoff``, with a manifest that names each view, its make target and
the database it came from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``rdoq.gds``
     - filled and routed
   * - abstract
     - ``rdoq.lef``
     - pins, M8 and M9 supply pins, obstructions on M1 to M7
   * - timing
     - ``rdoq_ss.lib``, ``rdoq_tt.lib``, ``rdoq_ff.lib``
     - one session per corner, derates included
   * - netlist
     - ``rdoq.v``, ``rdoq_pg.v``
     - scan and tree inserted, without and with supply pins
   * - parasitics
     - ``rdoq.spef``
     - one RC corner for all timing corners
   * - constraints
     - ``rdoq_func.sdc``, ``rdoq_shift.sdc``
     - with the port budgets

The timing model writer leaves out the constraints' derates, so the flow adds
the derated minus the nominal worst path to every arc. The models must not be
derated again at the top. ``make check-liberty`` compares every port arc and
the clock latency of each model with the routed macro at the same corner and
fails on a difference over 10 ps. On route-5 the largest is 1.8 ps at SS.

What rests on estimates
-----------------------

- The SRAMs have only a typical timing view, derated by 10%, so the SS and FF
  models and every path through an SRAM are estimates.
- Clock-to-output arcs give the latest arrival. The earliest can be up to
  186 ps sooner at SS (``level_out_valid``), so the models do not show output
  hold at the top.
- Input arcs assume a sharp edge at the pin, and the derate added to the
  clock-to-output tables was measured at a 5 fF load.
- Hold between abutted copies and DRC across the seam have not been checked.
