make signoff from a clean checkout
==================================

Route-20 is the first database that ``make signoff`` built from a clean
checkout, with sign-off and every project check in the same run. We cloned
the repository into an empty folder at commit 4da41a9, linked an empty
build folder and ran ``make signoff NUM_CORES=14``. The RTL is that of
commit d410521, as for route-19.

The first pass to GDS
---------------------

Synthesis gave 72,050 cells by sign-off's count, as for route-17. The
floorplan, placement (+21.7 ps at ideal clocks) and the flavour swaps on
global routes (810 swaps, -30.9 ps left in the flow mode) read as route-19
did. The detailed route did not: its first pass left 18,202 violations
against route-19's 18,307, and the seven passes ended with 9::

    [INFO DRT-0199]   Number of violations = 18202.
    [INFO DRT-0199]   Number of violations = 2136.
    [INFO DRT-0199]   Number of violations = 1445.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.

All 9 markers were spacing or end-of-line keep-out between three gated
clock nets, two data nets beside them and the supply rails. The global
routes read the same figures as route-19's, but the detailed route differs
from its first pass on. We did not find which input differs, because
route-19's databases were lost with the machine that built them.

The chain went on through the ECO (setup -> +2.9 ps) to the GDS, and the
sign-off run on it (``make signoff-run``, 719 s) read::

    SIGNOFF FAIL rdoq (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing failed on two of its items, an end-of-line keep-out on M3 and a
spacing on M4, both between a gated clock net and a supply net. Setup read
+2.9 ps in func at SS and hold +5.2 ps. The lock check has nothing to
compare in a folder that has no locked limits beside it, as in CI. We
stopped the chain there.

Fix: the route-fix stage in the chain
-------------------------------------

The route-fix stage (``flow/route_fix.tcl``) removes the wires of the
signal nets that the detailed router's last report names and routes them
again around the wires that stand. A clean route passes through it without
a router pass. It was outside the chain unless ``ROUTE_FIX=1``, and commit
55335a8 puts it in by default.

We pulled commit 55335a8 into the same checkout, which changed no file
that a stage reads, and ran ``make signoff NUM_CORES=14`` again. The
stages to the detailed route kept their content stamps, so the chain began
at the route-fix stage:

::

    ROUTE_FIX 9 markers in the router's last report, 5 signal nets rerouted
    [INFO DRT-0199]   Number of violations = 917.
    [INFO DRT-0199]   Number of violations = 855.
    [ERROR DRT-1231] Pin u_trial.g_lane\[0\].u_lane.p2_last_cost\[2\]$_DFF_P_/SI does not have access point
    Error: route_fix.tcl, 73 DRT-1231

The stage removed the wires of three gated clock nets and two data nets,
and its first pass left 917 violations where the route had 9, because the
router's first pass checks and repairs every tile around the new wires.
Its third pass stopped on a scan input pin that had lost its access point.
Commit 826612a takes the stage out of the chain again, and the two
routing items stand in signoff/pending with this cause. A longer detailed
route (``ROUTE_PASSES``) would start again from global routing, and the
last two passes had cleared nothing, so we did not try one in this run.

We pulled 826612a into the same checkout and ran ``make signoff
NUM_CORES=14`` a third time. Every stage to the GDS kept its stamp, so the
call ran the sign-off command and the project checks on the first call's
database (2,111 s in all).

Sign-off and the project checks
-------------------------------

The sign-off run of the third call (signoff-16, 717 s)::

    SIGNOFF OPEN rdoq (not signed off): 27 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +2.9 ps in func at SS (``u_adapt.update_slot[0]`` to
``u_adapt.write_word[56]``, as on route-19), hold +5.2 ps at FF, +12.5 ps at
TT and +19.6 ps at SS. The shift mode meets setup by 1.505 ns at SS. The
largest slew is 313.6 ps (FF), the clock pin slew at TT 41.7 ps, IR drop
1.03% (VSS) at 59.8 mW, and the die 26,874 um2. drc and lvs pass, and
routing has 0 shorts and 0 of 76,896 nets open.

The project checks of the same call::

    === floorplan and scan: passed in 13 s
    === placed database: passed in 72 s
    === clock insertion and skew: passed in 73 s
    === cell mix: passed in 4 s
    === scan shift simulation: passed in 252 s
    === idle power: passed in 789 s
    === hand-off views, Liberty and stacking checks: FAILED in 12 s
    === stacked copies across the seam: passed in 177 s
    === four-state reset check: passed in 1 s
    10 passed, 1 failed in 2111 s

- ``make check-clock``: 249.5 to 314.5 ps at SS (skew 65.0 ps) and 172.0 to
  214.4 ps at FF (skew 42.4 ps).
- ``make check-cells``: 26.44% SLVT of 76,130 cells.
- ``make scan-shift``: 8 chains of 1,249 and 1,250 flops, 9,997 in all.
- ``make idle-power``: idle 1.891 mW against 14.830 mW of load, 12.8%; the
  tree above and beside the gates takes 1.313 mW of the idle figure.
- ``make check-array``: 74 seam paths, worst +216.2 ps of setup at SS and
  +99.3 ps of hold at FF.

The hand-off step stopped at once with no rule for the models'
constraints file: the early-model change had dropped that rule from
``flow/handoff.mk``. Commit 9c2b12a restores it, and ``make handoff
NUM_CORES=14`` ran alone in the same checkout at that commit:

::

    LIBERTY CHECK PASSED
    STACK CHECK PASSED
    make handoff exit 0 after 713 s

``ARRAY_MUTATE=-110`` shortens every seam wire by 110 ps, and the seam
check then fails at FF with 12 of 74 paths under hold (worst -5.2 ps).

Against route-19 after its ECO (signoff-14)::

                                        route-19 eco      route-20 eco
    setup WNS, func SS                  +2.3 ps           +2.9 ps
    setup before the ECO                -27.4 ps          -31.3 ps
    hold, worst                         +2.1 ps (FF)      +5.2 ps (FF)
    router markers after seven passes   0                 9
    clock pin slew at TT                43.4 ps           41.7 ps
    insertion / skew at SS              315.7 / 66.0 ps   314.5 / 65.0 ps
    SLVT share                          26.51%            26.44%
    idle power against load             12.8%             12.8%

Early clock-to-output models
----------------------------

``write_timing_model`` gives each output one clock-to-output arc, the
latest arrival. The Liberty check printed the earliest as a note, so the
gap could not fail: up to 232 ps at SS on ``level_out_valid`` in route-8's
views. A second ``rising_edge`` group on the same pin does not help in
OpenSTA. On a two-arc test library it kept the first group for both max
and min paths::

    first group 100 ps, second 40 ps:   max 98.89   min 98.89
    the same groups in reverse order:   max 38.89   min 38.89

Each corner now gets a second model, ``rdoq_CORNER_early.lib``, read with
``read_liberty -min`` beside the max model. It is the same model with each
clock-to-output table moved to the macro's earliest derated path, which
``scripts/derate_model.py`` takes from the same port timing as the derates.
The Liberty check compares the max model's outputs with the latest path and
the early model's with the earliest, and every other arc in both.

On route-20 the check passes on all six models::

    ss: 822 items from build/handoff/rdoq_ss.lib, 10003 clock sinks, 0 failed
      largest difference -0.8 ps: report_in_ready clock-to-output rise, latest (model 560.0, macro 560.8)
    ss_early: 822 items from build/handoff/rdoq_ss_early.lib, 10003 clock sinks, 0 failed
      largest difference -0.7 ps: report_in_ready clock-to-output rise, earliest (model 404.7, macro 405.4)

TT reads 0.7 and 0.6 ps, FF 0.5 and 0.5 ps. The earliest arrival at an
output is up to 207.9 ps sooner than the latest at SS, 157.3 ps at TT and
129.0 ps at FF, each on ``level_out_valid``.

The check fails on views of the earlier kind. With each max model copied
in as the early one (in a folder of copies, COPIES below), 354 items fail
at each corner (1,062 in all)::

    ss_early: 822 items from COPIES/rdoq_ss_early.lib, 10003 clock sinks, 354 failed
      largest difference +207.6 ps: level_out_valid clock-to-output rise, earliest (model 637.8, macro 430.2)

With ``LIB_MUTATE=ss_early:level_out_valid:rising_edge:rise:20`` one item
fails by +19.6 ps.

Commit-to-cost loop
-------------------

The requirement counts the loop from the last replayed symbol. We counted
it on the RTL with a probe bound into ``rdoq`` for two bench runs (not
committed, since the bench must see only the ports)::

    module loop_probe (input logic clk);
      longint cycle = 0;
      longint last_symbol = -1;
      always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rdoq_tb.dut.u_adapt.symbol_valid && rdoq_tb.dut.u_adapt.symbol_ready
            && rdoq_tb.dut.u_adapt.symbol_last)
          last_symbol <= cycle;
        if (rdoq_tb.dut.u_trial.loop_token[5] && rdoq_tb.dut.u_trial.back_advance
            && last_symbol >= 0)
          $display("LOOP %0d cycles", cycle - last_symbol + 1);
      end
    endmodule
    bind rdoq loop_probe u_loop_probe (.clk(clk));

In ``test=commit`` with seeds 7 and 8, 16 held words reached J 10 cycles
after the last symbol, counting both ends, and 14 others after 35, which
include a reload of the next set. The loop takes 10 cycles against the
8 required. The adaptation's read, update and write take three cycles, and
the held word's register file read in R follows the write, so it stands in
signoff/pending as a miss.
