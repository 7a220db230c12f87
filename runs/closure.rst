Closure pass
============

This pass starts from the misses of signoff-1 (route-4) and fixes them by
class at their cause. Its RTL differs from the frozen commit 0399715 in the
CDF store alone (commit b719021), and the outline stays 207.36 x 129.6 um.

Where route-4's violations are
------------------------------

``make drc-map`` draws the router's report of a pass over the placed cells.
After route-4's second pass (4,982 violations) a third of them touch the
supply, and nearly all of those are M3 spacing and end-of-line faults beside
the M2 to M5 via stacks of the 2.16 um M5 stripes, where they line up in
columns. The rest lie mostly in the dense logic north-west of the SRAMs
(the lane and register file), on M2 and M4 beside cell pins. Only two touch
an SRAM pin, and the channels between the SRAM columns are clean.

.. image:: ../doc/images/route4_violations.png

::

    violations 4982
    supply   1593  M2 34 M3 1184 M4 338 M5 17 M6 7 M7 2 V3 11
    sram        2  M4 2
    cell       89  M2 89
    signal   3298  M1 88 M2 1820 M3 554 M4 613 M5 54 M6 5 V2 2 V3 107 V4 47 V5 7 V6 1

Red marks touch VDD or VSS, blue a cell's own shapes, orange an SRAM and
black only signal nets.

Hold buffers, slew and parasitics of route-4
--------------------------------------------

We traced the 1,760 hold buffers of route-4 to the endpoint of the worst FF
hold path through each chain, with the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - chain ends at
     - buffers
     - endpoints
     - cause
   * - SRAM inputs (write data 706, address 96, enables 27)
     - 829
     - 354
     - the SRAM clock pin came 9 to 46 ps after the launching flop at FF
   * - functional D pins
     - 568
     - 287
     - clock skew, capture 36 ps after launch on average; 127 launched by input ports
   * - scan-in hops
     - 325
     - 250
     - clock skew between branches, 31 ps on average
   * - mixed and scan enable
     - 38
     -
     -

The func and shift modes give the same hold figures at FF, since the flops'
SI hold check does not depend on scan_en, and at SS every one of these
endpoints has 33.7 ps or more. FF is the corner that needs them. The SRAMs'
one view asks for 50 ps of hold at every input at every corner, while the
cells speed up at FF. The SRAM clock pins were aimed 30 ps ahead of the mean
register arrival at SS, and came behind it at FF.

The twelve pins over the 320 ps slew limit lie on six nets, each driven by an
x1 cell over 71 to 122 um of wire. Five are trial-buffer wrapper nets into
the 256x128 SRAMs' write data, and one is a clock gate enable in the register
file. They met the limit on the flow's estimates.

The 136 drivers that the SPEF leaves without parasitics are the unused read
data outputs of the two 256x128 SRAMs (68 bits each). They have no load and
no wire, so no timing figure depends on them. Every net with two or more
pins has a routed wire and a D_NET.

The worst setup paths launch from ungated registers at about 290 ps and
capture at gated ones 30 to 60 ps earlier, although the two sets have the
same mean arrival (291.5 and 295.4 ps after the tree). The loss is the 5%
derate over about 250 ps of clock path that launch and capture do not
share: the tree builder puts the ungated registers on a branch of their own
from the root, so pessimism removal gives back only 5.9 ps.

Changes for this pass
---------------------

- RTL (b719021): the register file's adaptation read select and the store's
  ready terms come from a flop set from the pending count's next value, in
  place of a zero test on the count. The bench asserts that the copy equals
  the test, and fails when the copy is made wrong.
- Supply grid: the M5 stripes step 4.32 um instead of 2.16 um, which halves
  the M2 to M5 via stacks. OpenROAD's static analysis on the placed database,
  with an inflated load of 281 mW at TT (all inputs toggling at 0.2) and
  the top straps as sources, read a worst drop of 5.73% against 3.98% on
  route-4's placement. At the real load of about 37 mW that scales to some
  1.2% against signoff-1's 0.82%.
- Placement: scan flops and clock gates keep one free site on each side in
  every legalization (``set_placement_padding``). The global placement
  density stays at 0.62, since the placer reports that as the least feasible
  density of this netlist (61.3% of the free area, the channels between the
  SRAM columns being held back).
- SRAM clock pins are aimed 100 ps ahead of the mean register arrival at SS,
  in place of 30 ps (see the skew result below).
- ``repair_design`` keeps a 20% slew margin after the tree and on global
  routes.
- Global-route adjustments of 0.55 on M2 and 0.3 on M4 (0.5 and 0.2
  before).

Placement, tree and global routes (place-8, cts-9, route-5)
-----------------------------------------------------------

Synthesis of the new RTL (synth-8) gave 71,782 cells, 10,050 flops and
+8.7 ps with ideal clocks. Placement ended at +8.8 ps with 75,771 cells,
59.7% utilization and 22.2% SLVT. The tree and its repair ended at 0.0 ps
setup and +10.0 ps hold with 324 hold buffers, and global routing with its
hold repair at SS and FF added 640 more: 964 hold buffers, against 1,760 in
route-4. Setup on the global routes is -43.6 ps with 6.8 ns TNS, against
-65.3 ps and 7.0 ns in route-3, and the worst paths are now the lane's and
the end-of-block sequencer's cost arithmetic, not the read select::

    grt_wns_ps -43.6
    grt_tns_ns -6.770
    grt_hold_wns_ps 9.6
    utilization_pct 62.13

.. list-table::
   :header-rows: 1

   * - global route usage
     - route-3
     - route-5
   * - M2
     - 54.4%
     - 57.2%
   * - M3
     - 48.3%
     - 47.2%
   * - M4
     - 41.3%
     - 45.9%
   * - M5
     - 17.3%
     - 15.9%
   * - M6
     - 23.6%
     - 28.5%
   * - M7
     - 2.3%
     - 2.6%

The 100 ps SRAM lead is a mistake that this pass measured rather than
avoided. The SRAM pins count as sinks in the 80 ps skew target, and the
registers alone spread over 55 ps at SS, so a lead of more than about 25 ps
breaks the target. ``make check-clock`` with estimated parasitics on cts-9
gives::

    SS  FAIL  skew   105.7 ps, 214.2 to 319.8 ps, limit 80 ps
    FF  PASS  skew    69.6 ps, 148.9 to 218.5 ps, limit 80 ps

The two trial-buffer SRAMs at the east edge found no tree net within 100 um
early enough, and came only 27 and 65 ps ahead. What the SRAM inputs need is
a lead that holds at FF, where route-4's pins came behind the registers: the
buffer and its long feed wire do not speed up at FF as the register tree
does. The next tree aims the SRAM pins at the early edge of the register
spread at both corners, within the skew target, and leaves the rest to hold
repair.

Gates near the root (trial cts-x5)
----------------------------------

Trial cts-x5 built the clock structure of design review C1 on a copy of
place-8, with the scripts kept in runs/trials/cts_x5 (not part of the flow).
``merge_clones.tcl`` puts the 414 clones back into their 93 gates, cuts a
gate of more than 200 registers into regional clones of at most 200 and the
nine gates with under 200 ps of ideal-clock enable slack into clones of 40,
which gives 134 gates. ``cts_gates.tcl`` keeps the root buffer at the port,
hangs the gates and four ungated roots on a trunk of its own (11 BUFx16f
spines, 23 BUFx12f taps), lets the tree builder build only the nets below
the gates and ungated roots, and then pads every short branch with BUFx4
stages between the gate and its subtree, so that the padding stops in idle.
A gate whose enable then misses is clocked from a later trunk net through a
buffer of its own (38 gates).

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - cts-8, clones of 20
     - cts-x4, 83 gates whole
     - cts-x5, own trunk
   * - gates and clones
     - 507
     - 156
     - 134
   * - tree buffers, above the gates
     - 1,827, 306
     - 1,430
     - 1,617, 173
   * - registers at SS
     - 261 to 313 ps
     - 300 to 400 ps
     - 288.8 to 355.1 ps
   * - idle against load, TT, no parasitics
     - 25.3%
     - 22.8%
     - 20.2%
   * - idle standard cells, load
     - 4.507, 17.846 mW
     -
     - 2.835, 14.049 mW
   * - idle in the tree
     - 3.06 mW
     - 2.11 mW
     - 1.61 mW

After the repair of the tree stage, setup was -20.1 ps, hold +9.5 ps (484
hold buffers) and every enable met setup, the worst at +1.6 ps. The clock
check failed at SS on insertion (355.1 ps) and on skew (129.6 ps, the same
SRAM lead as above), and skew at FF read 80.1 ps.

Idle power fell by 1.7 mW, but load fell by 3.8 mW with it, because the
padding and the subtrees below the gates now stop whenever a gate is off in
the workload too. The ratio is therefore still 20.2%::

    idle_power: idle  tree             1617    1.0109    0.5227    0.0789    1.6126
    idle_power: idle  gates             134    0.0710    0.0000    0.0067    0.0777
    idle_power: idle  sequential       9903    0.8161    0.0000    0.0390    0.8551
    idle_power: idle  combinational   69848    0.0000    0.0000    0.2894    0.2894
    idle_power: FAIL, idle 2.835 mW against load 14.049 mW, ratio 20.2% (limit 15%)

At 14.0 mW of load, 15% allows 2.1 mW in idle. The 649 ungated flops alone
take 0.86 mW of clock pin power, and their 88 tree buffers most of the tree's
idle share. A smaller trunk (BUFx4 taps, BUFx8 spines) reached 19.4% but put
the registers at up to 418.6 ps. So the own trunk is needed but not enough:
the rest must come from gating the ungated flops in the RTL (ingress 232,
level output 130, report 76, CDF store 69, replay 60, trial buffer 45), for
which the idle-power report is the reason.

Setup repair on global routes (trial)
-------------------------------------

The flow repairs setup up to the tree and leaves the rest to the ECO. A
trial on a copy of route-5's global-route database, with SS alone loaded
(``repair_timing -setup -setup_margin 10 -skip_pin_swap`` inside an
incremental global route, then detailed placement, 3 threads), took setup
from -43.6 to -23.0 ps and TNS from 6.77 to 0.87 ns in 25 minutes, with
hold at SS still +22.1 ps::

    BEFORE wns -43.6 tns -6769.6 hold 25.1
    AFTER wns -23.0 tns -872.7 hold 22.1 in 1501 s

That matches route-3's trial (-65.3 to -25.8 ps). The global-route stage
should therefore repair setup in a session of its own at SS before the hold
repair at SS and FF.

Detailed routing (route-5)
--------------------------

route-5 is the detailed route of this pass's global routes, bounded at three
passes as route-4 was, at 12 threads. The first pass took 65 minutes and
left 22,380 violations, against 27,103 in route-4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      1      0      2      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    295      0    292      0     38      0      8      0
    EOL                  0      0    900      0    162      0    183      0     24      0      2      0      0
    Metal Spacing      116      0    441      0   1548      0    701      0    225      0     39      0      5
    Recheck             16      0   3801      0   2388      0    861      0    133      0     31      0      5
    Short                0      1   1237     49    275     16    515     31    201      5     93      5      3
    eolKeepOut           0      0   6090      0    611      0    896      0    129      0      6      0      0

.. list-table::
   :header-rows: 1

   * - after the first pass
     - route-4
     - route-5
   * - all
     - 27,103
     - 22,380
   * - M3 spacing (most at supply via stacks in route-4)
     - 2,902
     - 1,548
   * - M4 shorts, spacing and end-of-line keep-out
     - 3,505
     - 2,112
   * - M2, all rules
     - 13,558
     - 12,469

The thinner grid halved the M3 spacing faults, and the M4 adjustment took
40% off M4. M2, where the cells' M1 pins are reached, hardly moved: the
padding of scan flops and gates did not free enough access points, and M2
now holds 56% of the count. That is the next cause to work on, since the
count after the first pass is still far above the 5,000 at which an
unbounded route is worth starting. Wire length after the first pass is
about the same (528,768 um, against 528,142 um in route-4).

Which cells the M2 faults sit on
--------------------------------

``make drc-map`` now also charges every M1 and M2 violation to the cells
whose outline holds it, and divides by each master's count. On route-4's
report after the second pass (2,033 M1 and M2 violations charged), a few
complex AND-OR masters stand out far above the rest, which run at 0.1 or
less a cell::

    master                          cells violations   per cell
    AO33x2_ASAP7_75t_SL                40         30      0.750
    AO221x1_ASAP7_75t_L               127         86      0.677
    AO221x1_ASAP7_75t_R               113         70      0.619
    OA33x2_ASAP7_75t_R                 26         16      0.615
    AO221x1_ASAP7_75t_SL              506        268      0.530
    OA33x2_ASAP7_75t_SL                51         14      0.275
    AO32x1_ASAP7_75t_SL               348         72      0.207
    AO32x1_ASAP7_75t_R                386         68      0.176

AO221x1 alone, 746 cells or 1% of the design, carries 424 of them (21%),
and with AO33x2, OA33x2 and AO32x1 the share is about a third. Their pins
leave few M2 access points that a neighbour's wire does not block. The next
synthesis should keep these masters out (with the other dont-use cells, in
synthesis and in every resizer step), and be judged by the same count
after the first pass.

The second pass left 3,357 violations, against 4,982 in route-4 after its
second pass (the numbers below are from that pass's report). The supply's share fell by half and the signal faults by a
quarter. The same masters lead the M1 and M2 count. This map draws over
place-8's cells, before the tree and the hold buffers (route-4's drew over
its final database), so the charge to masters leaves out the tree and
repair buffers. The image is drawn from the report of the third pass, below:

.. image:: ../doc/images/route5_violations.png

::

    violations 3357
    supply    807  M2 29 M3 575 M4 182 M5 9 V3 12
    sram        2  M4 2
    cell       43  M2 43
    signal   2505  M1 48 M2 1452 M3 450 M4 353 M5 47 M6 2 V2 2 V3 97 V4 47 V5 5 V6 2

    master                          cells violations   per cell
    AO221x2_ASAP7_75t_SL               20         13      0.650
    AO33x2_ASAP7_75t_SL                40         21      0.525
    OA33x2_ASAP7_75t_SL                44         23      0.523
    AO221x1_ASAP7_75t_L               104         52      0.500
    AO221x1_ASAP7_75t_SL              474        234      0.494
    AO221x1_ASAP7_75t_R               119         56      0.471

.. list-table::
   :header-rows: 1

   * - violations after pass
     - route-4
     - route-5
   * - first
     - 27,103
     - 22,380
   * - second
     - 4,982
     - 3,357
   * - of them at the supply
     - 1,593
     - 807
   * - third, the routed database
     - 3,727
     - 2,169
   * - of them shorts
     - 252
     - 162

The third pass took 64 minutes and left 2,169 violations, 514 of them at
the supply::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing       0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0     56      0     33      0      9      0
    EOL                  0    123      0     20      0     30      0      3      0      0
    Metal Spacing       49     49      0    440      0     74      0     21      0      1
    Recheck              6    179      0    123      0     16      0      1      0      0
    Short                0     72      4     29      0     53      0      2      0      2
    eolKeepOut           0    555      0     86      0    120      0     12      0      0
    [INFO DRT-0267] cpu time = 41:55:15, elapsed time = 03:46:42, memory = 23468.91 (MB), peak = 27656.04 (MB)

Total wire length is 526,483 um with 834,980 vias (route-4: 525,413 um and
864,727). The routed database (5_route.odb) was not finished, extracted or
judged by the sign-off in this pass, so its timing, drc and lvs are not
known. Its global routes read -43.6 ps, and the ECO has still not run on a
routed database.

Stage times
-----------

The flow must fit a session with its sign-off. This pass ran the stages one
by one with ``make`` in one build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - synthesis (synth-8)
     - 4
     - 7 min
   * - floorplan and placement (place-8)
     - 11
     - 27 min
   * - tree and its repair (cts-9)
     - 11
     - 7 min
   * - global routing and its repairs
     - 11
     - 16 min
   * - detailed routing, to the end of the first pass
     - 12
     - 73 min
   * - second pass
     - 12
     - 95 min
   * - third pass
     - 12
     - 64 min

Up to detailed routing the flow takes under an hour. Detailed routing is
the rest, and at this violation count three passes (with pin access and
track assignment) took 3 h 47 min, 42 CPU hours and 27.7 GB at peak, so ``make signoff`` from a clean checkout does not yet fit five hours.
It has not been run end to end.

Sign-off of route-5 (signoff-2)
-------------------------------

Route-5's bounded route was finished as it stood, without the timing ECO
(fill, final views and the SPEF, 4 threads, about 3 minutes), and judged by
``signoff run signoff/rdoq.toml -D pnr=... -j 5 --record``, with the RTL
and bench of commit b719021, in 74 minutes::

    SIGNOFF FAIL rdoq (not signed off): 21 passed; failed: rtl, clocks, electrical; open: routing, drc, lvs, slack

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (route-4)
     - signoff-2 (route-5)
   * - routing
     - 3,124 violations, 240 shorts
     - 1,688 violations, 147 shorts (555 end-of-line keep-out on M2, 366
       spacing on M3)
   * - drc
     - 191 markers in six rules
     - 76 markers in six rules (M4.AUX.3, M4.S.1, M4.S.2, M5.S.2,
       V4.S.1-2-3, V5.S.1-2-3), on the same 55 windows
   * - lvs
     - 120 shorts
     - 97 shorts, no opens
   * - setup, func at SS
     - -101.1 ps, 162 endpoints, 2.75 ns
     - -19.8 ps, 67 endpoints, 0.314 ns
   * - hold
     - -10.1 ps at FF on three SRAM write data pins
     - +3.0 ps, met in both modes
   * - slew, capacitance
     - 12 pins over 320 ps at SS
     - met
   * - clocks
     - passed
     - 12 register clock pins over 60 ps at TT
   * - rtl
     - passed
     - replaying[0] of the trial buffer differs
   * - power, ir
     - 64.9 mW, 0.82%
     - 64.8 mW on the workload, static drop 1.03% (7.2 mV on VSS) with
       the M5 stripes at 4.32 um

The register change of commit b719021 took the worst setup path from
-101.1 to -19.8 ps. The worst path now runs from the replay's symbol context
into the adaptation operands::

    Startpoint: u_replay.symbol_context[0]$_SDFFCE_PN0P_
    Endpoint: u_adapt.operand[1]$_DFF_P_
         -19.78   slack (VIOLATED)

The slew margin in repair cleared the 12 slew misses, and the SRAM lead of
100 ps cleared hold. The electrical check itself passed, and failed only
because the open-items list still named it, so that row is gone.

Two checks that passed on route-4 fail here. The clock slew limit (60 ps
at TT) is missed on 12 registers of one leaf net below a clone of the trial
buffer's gather gate. Its BUFx16f leaf buffer drives 11 registers within
15 um and one (``gather_first``) 90 um away, so the whole net sees
85 to 94 ps::

    u_trial_buf.gather[87]$_DFF_P_/CLK slew 93.57 net clknet_1_1__leaf_u_trial_buf.gather_clk_clone_4

This is the spread-out clone group of design review C2 again. The rtl
check finds one register whose next state differs from the RTL::

    fail registers: 1 of 9978 registers' next states differ from the RTL: u_trial_buf.replaying[0]
    note: 4 registers of the RTL have no partner: u_trial_buf.replay_last[1][1], ...

Every value written into ``replay_last`` (3, 15, 63 or 255) has its two
low bits set, so synthesis ties those bits to 1 and drops the registers.
The check starts both designs from any matching state, and from a state
where those bits are 0 the end-of-replay compare differs. Reset never
reaches such a state, because ``replaying`` is set in the same cycle as
``replay_last`` is written, but the check does not know that. The fix
belongs in the RTL: keep only the six bits that vary.

Second round: masters, delay cells and the tree (run-6, run-7)
--------------------------------------------------------------

Run-6 took the flow of commit 8e5b402 (RTL of b719021) from synthesis to the
first detailed-route pass, with three changes: AO221, AO33, OA33 and AO32x1
kept out of synthesis and every resizer step, the kit's delay cells
(HB1xp67 to HB4xp67) freed for hold repair on global routes, and a setup
repair at SS on global routes. Its stages are synth-9, place-9, cts-11 and
route-6. Run-7 took the gated RTL of commit 04c1815 through the same flow to
global routing (synth-10, place-10, cts-12, route-7 global). Both ran at 6
to 10 threads beside other work.

Keeping the four masters out cost little: synthesis gave 72,518 cells and
9,288.5 um2 against synth-8's 71,782 and 9,215.6 um2, with +7.2 ps of setup
(+8.7). Placement ended at +1.6 ps and 60.05% (place-8: +8.8 ps, 59.73%).

The setup repair on global routes did not run. Inside the routing session
it stopped after 30 minutes, and from the saved database after another 30,
both times in the resizer's incremental routing::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (184, 111) usage=65535 limit=3400
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (171, 12) usage=65535 limit=3300

The second try also printed GRT-0304 (routing segments not restored from
the guides) for one net before it stopped. An edge usage of 65535 is an
unsigned count that went below zero. The trial grt-setup had run the same
commands on route-5's finished global routes, after hold repair and the
antenna step, without this. The stage is one session again, as in route-5,
and setup goes to the ECO. One slip in the split is recorded too: it lost
the layer adjustments, and the first routing session of run-6 used M2 at
40% with no overflow (57% with the adjustments). That database was thrown
away and the adjustments restored before any detailed routing.

The delay cells did what they were freed for. Hold repair on route-6's
global routes inserted 803 cells, every one of them an HB cell, on 983
failing endpoints, after 303 in the tree stage: 1,106 in all, at the same
30 ps SRAM lead as route-4, which needed 1,760 buffers. Utilization after
global routing is 62.62% (route-5: 62.13%, with the 100 ps lead).

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
     - route-7 (gated RTL)
   * - setup WNS / TNS on global routes
     - -43.6 ps / 6.77 ns
     - -45.9 ps / 7.41 ns
     - -56.3 ps / 8.40 ns
   * - hold WNS on global routes
     - +9.6 ps
     - +1.8 ps
     - +9.2 ps
   * - hold cells, tree stage and global routes
     - 324 + 640
     - 303 + 803
     - 250 + 779
   * - utilization after global routing
     - 62.13%
     - 62.62%
     - 61.18%
   * - violations after the first detailed pass
     - 22,380
     - 19,767
     -

Route-6's first pass took 67 minutes at 10 threads (10 h 16 min of CPU,
24.5 GB at peak) and left 19,767 violations, 12% fewer than route-5::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    682      0    165      0    162      0     17      0      1      0      0
    Metal Spacing      139    396      0   1521      0    632      0    204      0     44      0      9
    Short                0   1170     34    249     17    500     32    170      3     76      4      8
    eolKeepOut           0   4647      0    583      0    860      0     72      0      9      0      0

End-of-line keep-out on M2 fell from 6,090 to 4,647 and EOL on M2 from 900
to 682, which is about the share that the four masters carried. The count
is still four times the 5,000 at which an unbounded route is worth
starting, so the masters were one cause among several, and M3 spacing
(1,521, mostly at the supply via stacks) did not move. The router writes no
report for the first pass, so this pass has no violation map.

On run-7's global routes the worst path runs from the adaptation unit's
``update_part`` (one of the free registers, clocked at 291.5 ps) through a
96-load net into ``write_word``, clocked at 246.4 ps, so 45 ps of the
-56.3 ps is skew between the two. The own tree below balances such pairs
more closely.

The own tree on the gated RTL (cts-13, cts-14)
----------------------------------------------

The tree stage of commit e50d1ff (runs/clock_own.rst) was run on run-7's
placement, with placement parasitics and estimated clock wires. With the
RTL gating only 120 registers run free. On one ungated root (cts-13) they
were the latest sinks::

    CTS branch ungated_root_0      120 registers  333.6 to  355.3 ps,  0 stages below
    FAIL  insertion            355.3 ps at rst_pin_q$_DFF_P_/CLK, limit 350 ps

On roots of 30 (cts-14, commit e13be4b) they come at 291 to 308 ps and the
rest of the tree is padded to an earlier target::

    PASS  insertion            320.7 ps at u_regfile.g_range_word[11].cdf[17]$_DFF_P_/CLK, limit 350 ps
    PASS  skew                 53.1 ps, 267.5 to 320.7 ps, limit 80 ps
    PASS  insertion            220.0 ps at u_trial.u_eob_seq.e1_r_all[13]$_DFF_P_/CLK, limit 350 ps
    PASS  skew                 32.3 ps, 187.7 to 220.0 ps, limit 80 ps

.. list-table::
   :header-rows: 1

   * - figure
     - cts-12 (flow tree)
     - cts-13
     - cts-14
   * - setup WNS after the stage's repair
     - -5.5 ps
     - -13.4 ps
     - -2.7 ps
   * - hold cells added by the repair
     - 250
     - 465
     - 349
   * - insertion / skew at SS, estimated
     -
     - 355.3 / 71.4 ps
     - 320.7 / 53.1 ps
   * - idle against load, tree netlist without parasitics
     -
     - 15.3% (2.027 against 13.227 mW)
     - 14.2% (1.842 against 12.967 mW)
   * - after global routing (route-8 global): setup WNS / TNS
     - -56.3 ps / 8.40 ns
     -
     - -61.2 ps / 11.0 ns
   * - hold cells, tree stage and global routes
     - 250 + 779
     -
     - 349 + 178
   * - utilization after global routing
     - 61.18%
     -
     - 59.81%

The idle figures are the script's development figures (no parasitics), so
they do not meet the target. In cts-14 the tree above and beside the gates
still takes 1.285 of the 1.842 mW idle (1,742 buffers), and the registers
0.185 mW. Parasitics will add to the tree's share, so the trunk has to get
cheaper before a routed netlist can read 15%::

    idle_power: idle  tree             1742    0.8302    0.3721    0.0830    1.2853
    idle_power: PASS, idle 1.842 mW against load 12.967 mW, ratio 14.2% (limit 15%)

The own tree halves the hold cells (527 against 1,029 with the flow tree on
the same placement) and takes 1.4 points of utilization off, which is what
the router needs. Setup on its global routes is worse, and again the loss is
skew: the worst path launches at 321.8 ps and captures at 267.8 ps::

    Startpoint: u_trial.u_eob_seq.run_u[28]$_DFF_P_
                            321.83  321.83   clock network delay (propagated)
                            267.83 1267.83   clock network delay (propagated)
                                    -61.21   slack (VIOLATED)

The 53 ps of register spread that passes the skew target is too much for
the sequencer's cost paths. The next tree must balance the branches more
tightly than its 20 ps padding stages allow, or place the spread where the
paths need it, before the setup ECO on routed databases can close what is
left.

Where route-8 global's setup loss comes from
--------------------------------------------

Each register clock pin of route-8's global routes was traced up to its
branch head (a gate or an ungated root) and timed at SS on the global
routes, and again on the placement estimates of cts-14 (one thread
each, runs/trials/skew_grt, whose summary is route8_global.txt). Over the 9,907 register and SRAM clock
pins, arrivals run from 268.2 to 338.0 ps on the global routes, against
267.5 to 320.7 ps estimated. The gated branches come 6.1 ps later on
average (0.0 to 23.7 ps), the ungated roots 3.9 ps. The latest at global
route are the trial buffer's entry and SRAM pin gates at the east edge,
17 to 24 ps later than estimated, so the tree stage's estimate of the long
trunk wires is short there.

Inside a branch the spread is small for the 121 branches under 100
registers (median 4.3 ps) and large for the 31 larger ones (median
12.2 ps, up to 31.2 ps under the sequencer's state gate). The worst path
runs between two such branches::

    launch  clk 10.5, root 23.3, spines 43.8 + 29.8, tap 24.3, gate 24.1,
            three padding stages 66.3, subtree 44.0 + 50.6  ->  321.8 ps (late)
    capture clk 7.5, root 20.3, spines 44.6 + 29.8, tap 24.5, gate 27.2,
            one padding stage 20.4, subtree 27.0 + 25.4 + 36.4  ->  267.8 ps (early)
    clock reconvergence pessimism 6.1 ps

The subtree's first buffer under the state gate is a BUFx8 that drives
16 loads (55.9 fF) at 88 ps of slew, and the leaf buffer after it takes
50.6 ps. The two paths share only the clock pin and the root buffer, so
the 5% derates count on almost all of the roughly 300 ps of insertion:
the same pin reads 321.8 ps late and 275.8 ps early. With this structure
every path between branches pays about 30 ps of derate before any skew,
and the lever is a shorter tree below the gates, which also needs fewer
padding stages to balance.

A trial tree on the same placement (cts-15, runs/trials/cts_15) rooted
each subtree below a gate on a BUFx16f and built it from BUFx8 to BUFx16f
instead of BUFx4 to BUFx12f. Before balancing, the latest registers came at
302.4 ps instead of 312.4 ps, and the balance target fell from 301.2 to
290.6 ps. But the final spread did not close (279.1 to 311.8 ps over the
branches, against 282.5 to 320.7 ps), the clock check's skew at SS read
55.0 ps (53.1 ps in cts-14), and setup after the stage's repair was
-22.5 ps against -2.7 ps. Stronger leaf buffers alone do not shorten the
tree where it matters: the trunk to the taps takes about 130 ps of every
path, and the large branches keep their internal spread. The trial is not
in the flow.

Route-8: the own tree and the gated RTL through the detailed router
-------------------------------------------------------------------

Route-8 took route-8 global (the gated RTL of commit 04c1815, place-10,
the own tree of cts-14, 59.81% utilization after global routing) through
the flow's detailed route of commit 3006d5f, bounded at three passes, at
12 threads. It took 2 h 21 min (28.7 GB at peak), against 3 h 47 min for
route-5, and left 1,300 violations, no antenna faults and no unrouted net::

    pass           route-5   route-6   route-8   route-8 time
    first           22,380    19,767    19,632   38 min
    second           3,357         -     2,219   58 min
    third            2,169         -     1,300   41 min

The first pass is no better than route-6's, so the lower utilization did
not cut the pin-access faults on M2 (4,380 end-of-line keep-out and 1,080
shorts, against 4,647 and 1,170) or the M3 spacing at the supply stacks
(1,145 against 1,521). But the router repairs them faster: the second pass
ended at route-5's third-pass count, and the third at 60% of it. What is
left after the third pass::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     41      0     24      0      4      0
    EOL                  0     52     14      0     24      0      0      0      0
    Metal Spacing       32     21    199      0     79      0     17      0      0
    Recheck              6    173    107      0     10      0      0      0      0
    Short                0     24      1      0     26      0      2      0      1
    eolKeepOut           0    282     61      0     94      0      3      0      3

The map below draws the third pass's report over place-10's cells (``make
drc-map``): supply in red, SRAM edges in orange, cell pins in blue, signal
wires in black. Most of what is left lies in the north-west quarter, over
the register file, where the adaptation unit's operand nets fan in::

    violations 1300
    supply    244  M2 3 M3 190 M4 42 M5 9
    sram        2  M4 2
    cell       12  M2 12
    signal   1042  M1 38 M2 537 M3 192 M4 189 M5 13 M6 4 V3 41 V4 24 V5 4

.. image:: ../doc/images/route8_violations.png

Of the M1 and M2 faults charged to cells, AO222x2 and OA222x2 now lead
(0.56 and 0.29 a cell at most, against 0.1 or less for the rest), as
AO221x1 did in route-4. Keeping them out is the next synthesis change to
judge by the first pass.

Signoff-3 on route-8
--------------------

Route-8 was finished as it is (fill, final views and the SPEF, 8 threads,
3 minutes) and judged by ``signoff run signoff/rdoq.toml --record -j 7``
from a clean worktree of commit 3006d5f, with synth-10's netlist, in 42
minutes::

    SIGNOFF FAIL rdoq (not signed off): 20 passed; failed: rtl, electrical; open: routing, drc, lvs, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (route-5)
     - signoff-3 (route-8)
   * - routing
     - 1,688 violations, 147 shorts
     - 913 violations, 54 shorts
   * - drc
     - 76 markers in six rules
     - 47 markers in five rules
   * - lvs
     - 97 shorts
     - 32 shorts
   * - setup at SS, func
     - -19.8 ps, 67 endpoints, 0.314 ns
     - -83.6 ps, 195 endpoints, 3.743 ns
   * - hold at FF
     - +3.0 ps
     - -3.3 ps, one endpoint (``scan_in[7]`` into a scan input)
   * - clock pin slew at TT
     - 12 pins, worst 93.6 ps
     - 2 pins, worst 60.7 ps
   * - electrical (slew at FF)
     - passed
     - 22 pins, worst 331.4 ps against 320 ps
   * - rtl
     - ``replaying[0]`` differs
     - passes; it fails only because the open-items list still named it
   * - power at TT, workload run
     - 64.8 mW
     - 59.9 mW
   * - static IR drop
     - 1.03%
     - 1.03% (7.2 mV on VSS)

``lock`` reads not applicable because the run stood in a worktree outside
the project folder, where the specification's limits are not found beside
it. From the project folder at commit 695faa2, ``signoff run --only lock``
(run lock8) passes, 2 of 2 items.

The router's own count was 1,300 and the sign-off's is 913: the sign-off
reads the filled GDS with its own rules. Routing, drc and lvs fell by 46%,
38% and 67% from route-5, and the clock slew nearly passes: the gate clone whose leaf broke it on
route-5 is merged in the own tree. Setup is the price of that
tree: the paths between branches pay about 30 ps of derate and up to 40 ps
of skew (above). The electrical miss is one BUFx10 in the replay unit that
drives 81 pins; global routing estimated it inside its 20% margin, and the
extraction at FF puts it 11 ps over.

The ECO on route-8
------------------

The flow's ECO (``make eco``) was then started on route-8's routed
database. Its setup step first stopped with RSZ-0074 in the resizer's
rebuffering (a tree from global routes that reached one of a net's two
pins). Without rebuffering (commit 6609051), sizing and Vt swaps at SS took
setup on the step's own extraction, which matches signoff-3's, from
-83.6 ps (273 endpoints in the flow mode, 3.74 ns) to +2.0 ps, with 295
cells resized and 729 nets to route again::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -83.599 |    -1173.1 |    -3743.3 |    273 | u_adapt.write_word\[34\]$_DFF_P_/D
     final |       0 |     295 |        0 |      0 |     0 |    +0.0% |    1.986 |        0.0 |        0.0 |     10 | u_trial.g_lane\[0\].u_lane.rate_b\[13\]$_DFF_P_/D

That figure is before the nets are routed again. The router's first pass
on the routed database covers the whole die again: at 6 threads beside the
sign-off run it had done a tenth in 14 minutes, so the step was stopped and
restarted with one pass (``ECO_ROUTE_PASSES=1``, commit 50bba9f) at 8
threads. The hold step now also sizes up the drivers of pins over the slew
limit at SS or FF; on route-8's final database it took the BUFx10 to a
BUFx24 in three rounds and left no pin over.

With one pass, the router on the ECO's database reported no violation
for the first fifth of the pass and then 858,964 at 30% and 40% of the
pass, 27 minutes in, against route-8's 1,300. Such a count means that the
pass is routing most of the design anew rather than the 729 nets, so the
step was stopped; no ECO database exists. Why the router's pass on a
routed database behaves this way (the guides of the untouched nets after
the incremental global route, or the resized cells' pins against the kept
wires) is not yet known, and is the first thing to settle before the ECO
can close setup, hold and slew on a routed database.

Idle power on route-8
---------------------

``make idle-power`` on route-8's final netlist with its SPEF, at TT, gives
14.7%, within the 15% target (route-5: 25.8%)::

    idle_power: load  tree             1742    3.5761    2.2591    0.0699    5.9051
    idle_power: idle  tree             1742    0.8632    0.6862    0.0830    1.6324
    idle_power: idle  gates             147    0.0919    0.0000    0.0072    0.0991
    idle_power: idle  sequential       9901    0.1514    0.0000    0.0343    0.1857
    idle_power: idle  combinational  170688    0.0000    0.0000    0.2870    0.2870
    idle_power: PASS, idle 2.204 mW against load 14.981 mW, ratio 14.7% (limit 15%)

The tree netlist without parasitics (cts-14) read 14.2%; the routed wires
add 0.35 mW to the idle tree (1.632 against 1.285 mW) and about as much,
in proportion, to the load. The tree above and beside the gates is still
three quarters of the idle power, so the margin is small: a change that
adds tree buffers ahead of the gates has to be judged by this figure again.
The row is off signoff/pending.

Route-8's views and their checks
--------------------------------

``make handoff`` from a clean worktree of commit 3006d5f built every view
from route-8's final database (manifest: commit 3006d5f, no uncommitted
change). The Liberty check passed at SS, TT and FF (822 items a corner,
largest differences 1.9, 1.4 and 1.0 ps) and the stacking check passed (34
report pins meet, 36 seam contacts, M8 and M9 straps continue on all grid
places). On altered copies both fail as they should::

    LIB_MUTATE=ss:coef_in_valid:setup_rising:rise:20
    FAIL  ss coef_in_valid setup_rising rise: model -18.7 ps, macro -38.7 ps, +20.0 ps
    LIBERTY CHECK FAILED: 1 items

    STACK_MUTATE=report_out_data[3]:0.48
    FAIL  report chain       33 of 34 report_out pins meet their report_in pin, 34 report_in pins
    FAIL  seam contacts      36 pin contacts across the seam, 1 between different nets [('report_out_data[3]', 'report_in_data[4]')]
    STACK CHECK FAILED: 3 items

Continuing route-8's route as it is
-----------------------------------

To tell the router's own behaviour on a routed database from the ECO's
edits, route-8's routed database was given to ``detailed_route`` again with
nothing changed (10 threads, a trial outside the flow). Its first pass
counted 0 violations at 10% and 20% and 728 at 30%, 16 minutes in, which is
of the order of route-8's 1,300, not the ECO's 858,964. So the blow-up
comes from what the ECO changed before its route (the incremental global
route, or the resized and moved cells' pins against the wires that were
kept), and a continued route of a routed database looks usable for more
passes. The trial was stopped at that point to free the cores, so its pass
did not end.

An ECO of Vt swaps alone on route-8
-----------------------------------

In this kit the LVT, RVT and SLVT views of a cell differ only in their Vt
implant layers: a comparison of the three cell LEFs, with the implant
layers and names taken out, finds all 212 cells alike in outline, pins and
obstructions. A Vt swap in place therefore needs no new placement and no
new route. A trial (runs/trials/eco_vt/eco_vt.tcl) ran the resizer's setup
repair on route-8's routed database with the Vt swap move alone, at SS,
and checked that every change was a swap of flavour at the same place. Two
things were needed: ``global_route -start_incremental`` before the repair,
or the first swap stopped the resizer (signal 11 in addDirtyNet), and
``-skip_last_gasp -skip_size_down``, or the repair's last stage sized
cells. With those, 280 cells were swapped and setup in the flow mode on
the same extraction went from -83.6 to -21.7 ps, with no wire changed.

That database was finished and its GDS written, but the sign-off's slack,
electrical, clocks and routing checks on it had not ended when the session
stopped, and the build folders did not survive it; the figure above is the
trial's own timing only. The flow's ECO stage is now built on these swaps
(see route-9 below).

Route-9: AO222x2 and OA222x2 out, a shorter SRAM lead, and the Vt ECO
---------------------------------------------------------------------

Route-9 is a new run of the whole flow from synthesis, with three changes
taken from route-8's reports: AO222x2 and OA222x2 are dont-use (they led
route-8's third-pass M1 and M2 faults charged to cells), the SRAM clock
pins are aimed 10 ps ahead of the earliest register instead of 15 (route-8's
skew at SS missed by 1.7 ps), and the ECO stage swaps Vt flavours in place
with no reroute (above). The stages ran at 8 threads up to global routing
and 11 for the detailed route, beside a CI run on 4 cores.

Synthesis (synth-11) maps 71,492 cells (synth-10: 71,176) with none of the
two masters, and +48.5 ps on its ideal-clock timing. Placement (place-11)
gives +21.3 ps at 59.3% utilization.

The tree (cts-16) hangs 150 gates and 4 ungated roots on 26 taps under 12
spine buffers. Before balancing the registers came at 195.5 to 314.3 ps;
after it the tree stage puts them at 287.4 to 326.6 ps over 154 branches,
and the SRAM pins at 270.1 to 284.8 ps against a target of 277.7 ps. After
the stage's repair setup is -27.1 ps (cts-14: -2.7 ps). The worst path runs
from the lane's distortion register to its rate_b register between two
clones of the back pipeline's gate: the launch clock arrives at 309.4 ps
through the fifth clone and one delay stage, the capture clock at 251.8 ps
through the original gate, both with the 5% derates, so 57.6 ps of the
period go to skew on a data path that would otherwise meet with 30 ps.

Global routing (route-9 global) has no overflow and reads -48.3 ps of setup
(route-8 global: -61.2 ps) and +9.6 ps of hold, but hold repair added 1,104
delay cells where route-8 global added 178, and with the tree stage's 274
the design carries 1,378 hold cells. They do not sit on SRAM inputs: of the
1,378, 540 drive a scan input directly, 107 a data input, 125 another hold
cell and 606 logic. So the count comes from the shift paths between
neighbouring chain flops on branches that arrive apart at FF, not from the
SRAM lead. Utilization after global routing is 60.6% (route-8: 59.8%).

The detailed route, bounded at three passes as before, took 2 h 00 min at
11 threads (27.4 GB at peak) beside a CI run on 4 cores, and left no
antenna fault and no net without its wire::

    pass           route-8   route-9   route-9 time
    first           19,632    18,814   37 min
    second           2,219     2,343   49 min
    third            1,300     1,406   34 min

So keeping AO222x2 and OA222x2 out did not change the router's result: the
first pass fell by 4%, and the third ended 8% higher. M2 end-of-line
keep-out at cell pins (4,269 after the first pass, 4,380 on route-8), M2
shorts (1,111, against 1,080) and M3 spacing (1,245, against 1,145) are as
they were. What the third pass left::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0     47      0     36      0      3
    EOL                  0     61     19      0     30      0      1      0
    Metal Spacing       37     21    276      0     69      0     26      0
    Recheck              6    126     96      0     11      0      0      0
    Short                0     20     10      0     26      0      2      0
    eolKeepOut           0    270     73      0    132      0      6      0

The ECO stage then ran on the routed database (8 threads, about
12 minutes). The resizer's Vt swaps at SS listed 474 swaps and took setup
in the flow mode on the stage's extraction from -75.7 ps (192 endpoints,
1.75 ns) to -13.3 ps (72 endpoints, 0.26 ns). In that session 1,260 nets of
the swapped cells had lost their wires, which the routed database did not
have; a swap made with the database's own master swap, tried on one cell
of the routed database, kept its wires, and so did ``replace_cell``
without the resizer. So the setup step now writes its list, and the apply
step makes the swaps on the routed database as it was: all 474 passed the
check of outline, pins and obstructions, every signal net kept its wire,
and the extraction gives the same -13.3 ps. The hold step, at SS and FF,
made one inverter of the trial buffer's SRAM wrapper faster for the only
two pins over the slew limit, and one inverter on the only hold miss
(-0.2 ps at an SRAM chip enable) slower, which left hold at +0.7 ps and no
pin over the slew limit. The 72 endpoints still short of setup lie on the
lane's rate registers and the adaptation operands, whose cells are already
SLVT or have no faster flavour, so swaps cannot close them.

The route-8 trial made the same resizer call in the same way and never
counted its wires, so its database most likely lost wires too; its figure
of -21.7 ps was read in the resizer's session and stands only as the
trial's own estimate.
