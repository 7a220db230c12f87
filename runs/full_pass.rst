First full pass
===============

This pass took the RTL of commit 0399715 (the trial buffer wrappers' pin
registers gated by request) from synthesis to a routed, filled GDS, with the
stages of commits 76b2e6c to cdf55b6, at 12 threads. Its placement and tree
stages are those of place-6 and cts-7 with two changes: the SRAM clock pins
aim 30 ps ahead of the mean register arrival, and the M6 to M7 strap vias
have one cut row a crossing.

Synthesis and placement
-----------------------

synth-7 gave 72,048 cells and 9,234 um2, two more than synth-6 for the new
gates, with +47.5 ps at synthesis. place-7 split the 93 gates into 507 gates
and clones and stitched eight chains of 1,237 and 1,238 flops. It ended at
+19.4 ps on placement wires, 59.65% utilization and 24.2% SLVT cells. The
congestion estimate had no overflow, with M2 at 48% and M3 at 41%.

Clock tree
----------

cts-8 put the SRAM pins on tree nets estimated at 262 to 282 ps, against a
target of 264 ps (the mean register arrival, 294 ps, less 30 ps). On
placement parasitics they came to 284 to 313 ps, so the estimate still reads
about 25 ps early. The registers came to 261 to 313 ps at SS. The repair
after the tree ended at -2.4 ps setup and +10.2 ps hold with 258 hold
buffers, against -26.5 ps and 478 in cts-7::

    [INFO RSZ-0046] Found 250 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 258 hold buffers.

Global routing
--------------

route-3 set the global-route adjustments by layer (0.5 on M2, 0.4 on M3,
0.2 above) in place of 0.25 everywhere. Global routing had no overflow, and
demand moved up from M2 and M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              356234        193626           54.35%             0 /  0 /  0
    M3              537273        259716           48.34%             0 /  0 /  0
    M4              565481        233553           41.30%             0 /  0 /  0
    M5              550240         95347           17.33%             0 /  0 /  0
    M6              475196        112198           23.61%             0 /  0 /  0
    M7              502370         11359            2.26%             0 /  0 /  0

Hold repair at SS and FF added 1,502 buffers (1,860 in route-1) and left
-2.5 ps. Setup on global routes read -65.3 ps with 7.0 ns TNS, and every one
of the 40 worst paths runs from a register clocked at 303 to 328 ps into one
clocked at 249 to 274 ps, with the early derate applied. The spread of the
tree, not the logic, is what the routes expose::

    310.11  310.11   clock network delay (propagated)      launch, u_store.pending[0]
    249.79 1249.79   clock network delay (propagated)      capture, u_adapt.operand[1]
    -65.33   slack (VIOLATED)

A trial on a copy of this database repaired setup at SS alone on global
routes (-skip_pin_swap, -skip_gate_cloning, -skip_buffer_removal, 5 ps
margin, 3 threads): setup went from -65.3 to -25.8 ps and TNS from 7.0 to
0.9 ns in 25 minutes. With SS and FF loaded, route-1's first setup pass had
not ended after 25 minutes. The timing ECO was therefore split into a setup
step at SS alone and a hold step at SS and FF.

Idle power and whole gates
--------------------------

``make idle-power`` now runs on a netlist with the tree (Verilator with
``-fno-gate``, see the script). On the netlist of cts-8 at TT, without
parasitics, it reads 25.3% of full load::

    idle_power: FAIL, idle 4.507 mW against load 17.846 mW, ratio 25.3% (limit 15%)

The tree buffers take 3.06 mW of the idle figure, 2.90 mW of it above the
gates, where the 507 gates and clones hang from 154 leaf buffers. The 648
ungated flops take 0.82 mW, a third of them in the ingress stage.

Trial cts-x4 left whole every gate whose enable had 250 ps of slack with
ideal clocks after global placement (83 of 93) and split only the other
ten, into 63 clones. Placement ended at +15.8 ps and the tree repair at 0.0
ps, so the enables hold at the root. But the tree builder then balanced the
gated branches coarsely: registers at 300 to 400 ps and one SRAM pin at 441
ps, against 350 ps and 80 ps of skew. Idle came to 22.8%, with 2.1 mW still
in the tree. Whole gates alone are not enough, and the tree above them needs
a structure of its own (design review C1).

.. list-table::
   :header-rows: 1

   * - figure
     - cts-8 (clones of 20)
     - cts-x4 (83 gates whole)
   * - gates and clones
     - 507
     - 156
   * - tree buffers
     - 1,827
     - 1,430
   * - registers, SS, placement parasitics
     - 261 to 313 ps
     - 300 to 400 ps
   * - idle against load, TT, no parasitics
     - 25.3%
     - 22.8%
   * - idle power in the tree
     - 3.06 mW
     - 2.11 mW

Detailed routing
----------------

Detailed routing started from the global routes as they were, at -65.3 ps,
because the routed database is the pass's goal and the setup miss is left to
the ECO. It ran at 12 threads with up to 27.5 GB. The first pass took 62
minutes and left 27,103 violations, against 33,955 in route-1, with the same
mix on M2 and M3::

    [INFO DRT-0199]   Number of violations = 27103.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    427      0    307      0     26      0      3      0
    EOL                  0   1023      0    265      0    311      0     15      0      4      0      0
    Metal Spacing      139    523      0   2902      0   1014      0    247      0     33      0      8
    Recheck             12   3775      0   2397      0    996      0    117      0     36      0      3
    Short                0   1559     53    370     29    904     29    218     11     85      4      2
    eolKeepOut           0   6678      0    904      0   1587      0     72      0     15      0      0

The second pass took 86 minutes and brought them to 4,982::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 4535 violations.
        elapsed time = 01:26:11, memory = 24724.39 (MB).
    [INFO DRT-0199]   Number of violations = 4982.

The third pass was still running when the session's time ran out, so the
run ended without a routed database. Two passes took two and a half hours,
and the router ends only when clean or at 64 passes. The next run either
bounds the passes, so that a dirty database reaches the ECO and sign-off, or
lowers the cell density first (62.2% after hold repair on global routes).

Sign-off before detailed routing
--------------------------------

While detailed routing ran, route-3's global-route database was finished
with fill and final views in a folder of its own (run signoff-grt3; the
extraction had no wires to read, so there is no SPEF) and judged by the
sign-off command with ``--only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid -D
pnr=build/grt3 -j 3``. Every check passed on the frozen RTL's netlist, with
its tree, clones, chains and hold buffers::

    PASS  gatesim      22 of 22 items passed, 660 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  rtl          7 of 7 items passed, 1597 s
            note: not a full proof: 26 of 30456 compare points rest on 20000 random cycles
    figures: synth_cells=71317 die_area_um2=26874 core_area_um2=26678 cell_area_um2=11212

The scan shift simulation passed on the netlist of cts-8 (eight chains,
9,902 flops, 370 s in Icarus).

Bounded detailed routing (route-4)
----------------------------------

route-4 is the detailed route of route-3's global routes, bounded so that a
routed database reaches the sign-off in one session. With
``-droute_end_iter 2`` the router ran three passes, since it counts them from
zero. The first two repeated route-3 exactly at the same 12 threads (27,103
and 4,982 violations), and the third took 73 minutes::

    [INFO DRT-0199]   Number of violations = 3727.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    105      0     50      0      4      0      1
    EOL                  0    187      0     44      0     61      0      7      0      0      0
    Metal Spacing       66     97      0    910      0    154      0     40      0      2      0
    Recheck              3    206      0    134      0     13      0      0      0      0      0
    Short                0    101      1     25      0    118      0      6      0      1      0
    eolKeepOut           0    915      0    182      0    267      0     27      0      0      0
    [INFO DRT-0267] cpu time = 43:53:03, elapsed time = 03:48:29, memory = 23264.21 (MB), peak = 28288.02 (MB)

Two thirds of what is left lies on M2 and M3, as in every earlier route.
The kit's technology LEF has no antenna rules, so ``check_antennas`` found
nothing and no antenna pass ran. Total wire length is 525,413 um, with
864,727 vias.

The routed database was finished without the timing ECO (``ECO=0``): fill,
final views and the SPEF took 3.5 minutes. On the extracted routes setup is
-101.1 ps at SS, against -65.3 ps on global routes. The worst path is the
one route-3 found, from the CDF store's pending flag through the register
file's read select into the adaptation operands. Its clocks are now 37 ps
apart, so most of the loss is in the data path, where the detailed routes of
a net that crosses three units cost a NAND2x2 in the register file 152 ps::

     293.35  293.35   clock network delay (propagated)
     151.62  716.48 ^ u_regfile._8236_/Y (NAND2x2_ASAP7_75t_SL)
     255.98 1255.98   clock network delay (propagated)
    -101.14   slack (VIOLATED)

The first whole sign-off (signoff-1)
------------------------------------

signoff-1 ran ``signoff run signoff/rdoq.toml -j 11 --record`` on route-4's
GDS, with the bench of commit f0e19b2 (a twelfth run with long stalls on
``trial_out``), in 45 minutes::

    SIGNOFF FAIL rdoq (not signed off): 22 passed; failed: clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The list of open items had been written before the run, and its row for
clocks was a guess that proved wrong: the check found nothing to fail, and
a row under which nothing fails is itself a failure. The row was removed
and clocks was run again alone (rdoq.clocks, ``--only clocks``, 12
minutes), where it passed::

    PASS  clocks       10 of 10 items passed, 715 s

What the run found:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - no opens; 3,124 rule violations, 240 of them shorts, most of the
       rest end-of-line keep-out on M2 (915) and spacing on M3 (795)
   * - drc
     - 191 markers in M4.AUX.3, M4.S.1, M4.S.2, M5.S.2, V4.S.1-2-3 and
       V6.S.1-2-3 on 55 of 273 windows, on layers where the router left
       violations (not matched place by place); 57,571
       markers in the 16 rules that stock blocks break too
   * - lvs
     - 120 shorts, VDD to VSS among them; no opens
   * - slack
     - setup -101.1 ps in func at SS (162 endpoints, 2.75 ns), +182.8 at
       TT, +309.4 at FF; shift +3.90 ns; hold -10.1 ps at FF on three SRAM
       write data pins in both modes, +23.6 at SS
   * - electrical
     - 12 pins over the 320 ps slew limit at SS, worst 366 ps
   * - power, ir
     - 64.9 mW on the workload, 44.9 of it in the SRAMs' stated figures;
       static drop 0.82% (5.8 mV)
   * - clocks
     - mean arrival 268 ps at SS, skew 57 ps, clock-pin slew 59 ps
   * - rtl
     - pass; 26 of 30,456 compare points rest on 20,000 random cycles
   * - mutants
     - 27 of 30 caught, 18 of 20 in control logic

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock``
     - SS: 311.8 ps, skew 60.9 ps; FF: 212.3 ps, skew 40.9 ps, over 9,902
       flops and six SRAM pins; 136 drivers without parasitics in the SPEF,
       none on the clock
   * - ``make check-cells``
     - SLVT 25.73% of 78,955 cells
   * - ``make scan-shift``
     - eight chains, 9,902 flops, 475 s in Icarus
   * - ``make idle-power``
     - 25.9%: idle 5.174 mW against load 19.939 mW, TT with the SPEF

Idle power with parasitics is 25.9%, against 25.3% on the tree netlist
without them, and the tree's share stays where it was::

    idle_power: idle  tree             1827    1.9502    1.5949    0.1642    3.7093
    idle_power: idle  gates             507    0.2899    0.0000    0.0203    0.3102
    idle_power: idle  sequential       9902    0.8133    0.0000    0.0351    0.8485
    idle_power: FAIL, idle 5.174 mW against load 19.939 mW, ratio 25.9% (limit 15%)

Not done in this pass: the timing ECO on a routed database, more router
passes, and the tree of our own for idle power. The SPEF has 136 drivers
without parasitics, none on the clock, which we have not traced.
