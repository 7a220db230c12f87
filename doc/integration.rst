Siping-RDOQ integration notes
=============================

The macro ``rdoq`` is placed eight times in a column of the encoder core, one
copy per tile column. These notes give what the core needs to place, power,
clock and time the column. The figures come from route-8, the database of
release 1.0, through ``make handoff`` (the views, from a clean checkout of
commit 3006d5f) and the sign-off run signoff-3 (timing, power and drop).
Route-8 is not signed off: its routing still has rule violations and shorts,
and setup misses at SS (see the README), so every figure below is a
development figure until a signed-off database replaces it.

Release 1.2 replaces route-8 with route-9 after the timing ECO (flow of
commit 8553c9f to the detailed route, the ECO of commit b2d7bcd, views from
``make handoff`` at commit 36896e9, sign-off run signoff-6). The pins,
straps and outline are the same. On it the workload draws 59.9 mW at TT,
the static drop is 1.03% (7.2 mV, VSS), idle power is 14.7% (2.204 mW
against 14.996 mW), and the Liberty check's largest differences are 1.6,
1.2 and 1.0 ps at SS, TT and FF. The other timing figures below (the
insertion table, the output hold margin, the report hop and the scan chain
lengths) are route-8's and have not been taken again from route-9's
views.

Release 1.5 is route-19 after its ECO (RTL of commit d410521, flow and
views of commit 7486481), which the sign-off run signoff-14 signs off. The
pins, straps and outline are the same. On it the workload draws 59.8 mW at
TT, the static drop is 1.03% (7.2 mV, VSS), idle power is 12.8% (1.893 mW
against 14.832 mW), the clock reaches the registers 249.7 to 315.7 ps
after the clk pin at SS and 172.1 to 214.6 ps at FF, and the Liberty
check's largest differences are 0.9, 0.7 and 0.6 ps at SS, TT and FF. Two
stacked copies meet setup across the seam by 209.2 ps at SS and hold by
99.7 ps at FF. The insertion table, the output hold margin, the report hop
and the scan chain lengths below are still route-8's.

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
draws 59.9 mW at TT on the workload bench run (signoff-3), with the SRAMs at
their stated figures. Static drop inside the macro, fed at its M9 pins as
ideal supplies, is 1.03% (7.2 mV, on VSS) at that power, which leaves 1.97%
of a 3% rail budget for the core's grid and bumps.

Idle power (no valid input) of the standard cells is 14.7% of full load on
route-8's netlist with its SPEF at TT (``make idle-power``): 2.204 mW idle
against 14.981 mW on the workload, within the specification's 15%. The
SRAMs add 16.9 mW in both windows by the figures that their models state.

Clock
-----

``clk`` is the only clock. The tree inside the macro starts at a buffer
beside the pin. The core must deliver ``clk`` to all eight copies with equal
arrival, because every port budget counts from the mean clock arrival at the
macro's registers.

.. list-table:: Insertion delay from the clk pin, route-8's timing models (``make check-liberty``), with the 5% derate
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - mean at the registers
   * - SS
     - 208.0 ps
     - 319.9 ps
     - 275.6 ps
   * - FF
     - 152.4 ps
     - 218.1 ps
     - 179.4 ps

A difference ``d`` between the clock arrivals at two adjacent copies' pins
shifts every report hop between them by ``d``. Every output leaves with at
least 28.2 ps of hold margin at FF beyond its minimum budget (route-8, with
its SPEF; ``trial_out_data``), so the core should hold the spread between
adjacent copies well under that. For setup, a report hop from the latest
clock-to-output of the lower copy (667.8 ps at SS, ``report_out_valid``) to
the largest setup time of the upper one (36.9 ps, ``report_in_valid``) takes
705 ps of the 970 ps that the uncertainty leaves.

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
link is an inverting scan flop, so a chain of odd length inverts. On route-8
chains 0, 2 and 5 have 1,237 flops and return the inverse of their input,
and chains 1, 3, 4, 6 and 7 have 1,238 and return the input itself (``make
scan-shift``). The chains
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
fails on a difference over 10 ps. On route-8 the largest is 1.9 ps at SS,
1.4 ps at TT and 1.0 ps at FF.

What rests on estimates
-----------------------

- The SRAMs have only a typical timing view, derated by 10%, so the SS and FF
  models and every path through an SRAM are estimates.
- Clock-to-output arcs give the latest arrival. The earliest can be up to
  232 ps sooner at SS (``level_out_valid``), so the models do not show output
  hold at the top.
- Input arcs assume a sharp edge at the pin, and the derate added to the
  clock-to-output tables was measured at a 5 fF load.
- DRC across the seam has not been checked.

Two stacked copies
------------------

``make check-array`` times two copies of the finished database flat, one
stacked on the other, with each copy's netlist and SPEF and both clock pins
on one edge: setup at SS and hold at FF, each corner in a session of its own.
It judges every path through the 34 seam nets (``report_out_*`` into
``report_in_*`` and ``report_in_ready`` down into ``report_out_ready``). On
route-9 (release 1.2) all 74 seam paths pass:

.. list-table::
   :header-rows: 1

   * - seam signal
     - setup at SS
     - hold at FF
   * - ``report_out_data`` into ``report_in_data``
     - +597.5 ps
     - +46.4 ps
   * - ``report_out_valid`` into ``report_in_valid``
     - +280.9 ps
     - +131.2 ps
   * - ``report_in_ready`` into ``report_out_ready``
     - +199.1 ps
     - +113.8 ps

A clock that reaches the upper copy d ps later takes d ps off the first hold
figure, so the core must keep the skew between adjacent copies under 46 ps.
``ARRAY_MUTATE=-60`` shortens every seam wire by 60 ps and fails at FF
(-10.6 ps), which shows that the check can fail.
