First routing
=============

route-1 ran flow/route.tcl on the cts-7 database at 12 threads: global
route with every layer adjusted by 0.25, electrical repair, hold repair at SS
and FF together on global-route parasitics, antenna repair, then detailed
routing on M2 to M7.

Global routing had no overflow, with M2 at 48% and M3 at 42% of their
resources. Hold repair added 1,860 buffers and left -6.4 ps. Setup on global
routes read -52.4 ps, against -26.5 ps on placement wires after the tree.
An earlier form of the stage also repaired setup on global routes, with SS
and FF loaded. Its first pass had not finished after 25 minutes on 629
endpoints, so the stage now repairs only hold there and leaves setup to the
ECO stage.

From the route log::

    [INFO DRT-0199]   Number of violations = 33955.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1653      0    479      0    290      0     26
    Metal Spacing      153    767      0   4113      0    802      0    242
    Recheck             22   4057      0   2814      0   1121      0    117
    Short                0   2952    124    713     36    718     35    179
    eolKeepOut           0   8445      0   1566      0   1502      0    132
    [INFO DRT-0267] cpu time = 10:10:32, elapsed time = 00:53:27, memory = 24929.14 (MB), peak = 28216.08 (MB)

The first pass of detailed routing took 53 minutes and left 33,955
violations, two thirds of them on M2 and M3, where the 927,989 vias and the
pin access of a 60% placement crowd the tracks. The second pass reached 10%
in 14 minutes, which put the end of routing hours away, so the run was
stopped there. No routed database came out of it.

What the next routing run changes, from these figures:

- Global-route adjustments by layer instead of 0.25 everywhere, higher on M2
  and M3 (about 0.5 and 0.4), so that global routing moves wires up to M4
  to M6, which are a third used or less. This is the largest cause in the
  table above.
- The setup miss on global routes (-52 ps) is reached with margin before
  routing: the tree stage's repair needs a second pass that does not stop
  the resizer.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
   * - global-route overflow
     - 0
   * - setup on global routes, flow mode
     - -52.4 ps
   * - hold on global routes, SS and FF
     - -6.4 ps, after 1,860 hold buffers
   * - detailed-route violations after the first pass
     - 33,955
   * - detailed routing
     - stopped in the second pass

route-2 repeated the detailed routing of route-1's global routes at 11
threads, by hand, with ``-droute_end_iter 1`` so as to stop after the first
pass and give a routed database for the sign-off, however dirty. The first
pass gave the same picture (33,903 violations, 61 minutes), but the router
then began its second pass, which is iteration 1, and the run was stopped
there without a database. A database after the first pass needs
``-droute_end_iter 0``, or better, the layer adjustments above.

Sign-off before detailed routing
--------------------------------

While detailed routing ran, the sign-off command judged the globally routed
database of route-1, finished with fill and final views (run signoff-grt,
``-D pnr=build/grt``). Its netlist has the clock tree, the 493 gate clones,
the stitched chains and the hold buffers, and the checks that need no
routed wires passed on it::

    FAIL  gatesim      22 of 23 items passed, 516 s
            fail pending/*: nothing fails under the pending row rdoq:gatesim: remove the row
    FAIL  rtl          7 of 8 items passed, 1333 s
            note: not a full proof: 29 of 30456 compare points rest on 20000 random cycles
    figures: synth_cells=71315 die_area_um2=26874 core_area_um2=26678 cell_area_um2=11246

gatesim, size, equiv, rtl, structure, crossings, placement, macros and grid
each failed only on its stale pending row, which the pending list no longer
has. The layout, timing, power and deck checks were not run.
