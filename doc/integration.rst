Siping-RDOQ integration notes
=============================

The macro ``rdoq`` is placed eight times in a column of the encoder core, one
copy per tile column. These notes give what the core needs to place, power,
clock and time the column. Every figure comes from route-20, the database
that ``make signoff`` built from a clean checkout of commit 4da41a9, from
its sign-off run signoff-16 and from the views that ``make handoff`` built
from it.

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
     - x 40.032 to 57.816 um
   * - south
     - M5
     - 34 (``report_in_*``)
     - the north pins' x offsets

Every pin is 0.024 um wide and 0.24 um deep, on a 0.48 um grid (the report
pins leave four grid places free). The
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
draws 59.8 mW at TT on the workload bench run, with the SRAMs at their
stated figures. Static drop inside the macro, fed at its M9 pins as ideal
supplies, is 1.03% (7.2 mV, on VSS) at that power, which leaves 1.97% of a
3% rail budget for the core's grid and bumps.

Idle power (no valid input) of the standard cells is 12.8% of full load at
TT (``make idle-power``): 1.891 mW idle against 14.830 mW on the workload,
within the specification's 15%. The SRAMs add 16.9 mW in both windows by
the figures that their models state.

Clock
-----

``clk`` is the only clock. The tree inside the macro starts at a buffer
beside the pin. The core must deliver ``clk`` to all eight copies with equal
arrival, because every port budget counts from the mean clock arrival at the
macro's registers.

.. list-table:: Insertion delay from the clk pin to the register clock pins, rising edge, with the 5% derate (``make check-liberty``)
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - mean at the registers
   * - SS
     - 206.9 ps
     - 299.5 ps
     - 275.1 ps
   * - FF
     - 145.3 ps
     - 207.2 ps
     - 179.3 ps

The models start from a sharp edge at the ``clk`` pin. ``make check-clock``
also times the constraints' BUFx2 driver at the pin, which we take to be
why its latest sink reads 15.0 ps later at SS (314.5 ps) and 7.2 ps later at
FF (214.4 ps); we did not trace the difference path by path.

A difference between the clock arrivals at two adjacent copies' pins shifts
every report hop between them by that difference. The core must keep it
under 99 ps, the least hold margin across the seam at FF (see Two stacked
copies below).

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

The budgets hold in both modes, ``scan_en`` included, and sign-off met them
in both. The Liberty models give each port's arcs against ``clk`` at the pin,
so the core times the column with them (see Views) and needs no budget.

Scan and reset
--------------

The macro has eight chains from ``scan_in[i]`` to ``scan_out[i]``. Every
link is an inverting scan flop, so a chain of odd length inverts. The
interface specification (Scan) gives the chain lengths of the delivered
netlist.

``rst_n`` is synchronous and registered at the pin, and must be held low for
at least four cycles (interface specification, Reset). A copy's reset also
discards the passing reports in its two report skid buffers, up to four
reports of the copies below. The reports carry no column, so the frame
virtual-buffer controller cannot see the loss. The core must therefore reset
the copies of a column together.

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
   * - timing, max delays
     - ``rdoq_ss.lib``, ``rdoq_tt.lib``, ``rdoq_ff.lib``
     - one session per corner, derates included, latest clock-to-output
   * - timing, min delays
     - ``rdoq_ss_early.lib``, ``rdoq_tt_early.lib``, ``rdoq_ff_early.lib``
     - as the max model, with the earliest clock-to-output
   * - netlist
     - ``rdoq.v``, ``rdoq_pg.v``
     - scan and tree inserted, without and with supply pins
   * - parasitics
     - ``rdoq.spef``
     - one RC corner for all timing corners
   * - constraints
     - ``rdoq_func.sdc``, ``rdoq_shift.sdc``
     - with the port budgets

Each corner's model is a pair. The max model holds the latest arrival at
each output, and the early model holds the earliest, with every other arc the
same. OpenSTA keeps one arc set for a pin pair, so the two cannot share a
file. The core reads them with ``read_liberty -max`` and ``read_liberty
-min`` for each corner. The earliest arrival at an output can be up to
207.9 ps sooner than the latest at SS, 157.3 ps at TT and 129.0 ps at FF
(``level_out_valid``), so output hold at the top needs the early model.

The timing model writer leaves out the constraints' derates, so the flow
adds the derated minus the nominal path to every arc, and moves each early
clock-to-output arc to the earliest derated path. The models must not be
derated again at the top. ``make check-liberty`` compares every arc and the
clock latency of each model with the routed macro at the same corner, the
max model's outputs with the latest path and the early model's with the
earliest, and fails on a difference over 10 ps. The largest differences are
0.8 and 0.7 ps at SS (max and early model), 0.7 and 0.6 ps at TT and
0.5 and 0.5 ps at FF.

What rests on estimates
-----------------------

- The SRAMs have only a typical timing view, derated by 10%, so the SS and FF
  models and every path through an SRAM are estimates.
- Input arcs assume a sharp edge at the pin. The derates and the early
  arcs' shift were measured at a 5 fF load, and the early arcs keep the load
  dependence of the latest path's driver.
- DRC across the seam has not been checked.

Two stacked copies
------------------

``make check-array`` times two copies of the finished database flat, one
stacked on the other, with each copy's netlist and SPEF and both clock pins
on one edge: setup at SS and hold at FF, each corner in a session of its own.
It judges every path through the 34 seam nets (``report_out_*`` into
``report_in_*`` and ``report_in_ready`` down into ``report_out_ready``). All
74 seam paths pass:

.. list-table::
   :header-rows: 1

   * - seam signal
     - setup at SS
     - hold at FF
   * - ``report_out_data`` into ``report_in_data``
     - +550.3 ps
     - +99.3 ps
   * - ``report_out_valid`` into ``report_in_valid``
     - +216.2 ps
     - +150.0 ps
   * - ``report_in_ready`` into ``report_out_ready``
     - +245.2 ps
     - +111.8 ps

A clock that reaches one copy later than its neighbour takes the difference
off the hold figures of the paths into that copy, which gives the skew limit
under Clock. ``ARRAY_MUTATE=-110`` shortens every seam wire by 110 ps and
fails at FF (12 of 74 paths miss hold, worst -5.2 ps), which shows that the
check can fail.
