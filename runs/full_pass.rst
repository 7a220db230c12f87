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
