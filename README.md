# Siping-RDOQ

Siping-RDOQ is the rate-distortion quantizer of an AV1 live encoder, built as
one ASAP7 hard macro (`rdoq`) at 1.0 GHz. It quantizes transform
coefficients by reciprocal multiply, scores the levels L and L-1 of every
coefficient by distortion plus rate from the tile's adaptive CDFs, sets the
end of block by running cost, and keeps the cheapest trial of each block. On
commit it replays that trial through AV1 CDF adaptation at one symbol a
cycle, sends the levels east to the entropy coder and the block's bits north
on a report chain. Eight copies stand in a column, one per tile column of
4K60 10-bit 4:2:0. doc/integration.rst gives what the encoder core needs to
place, power, clock and time that column.

![Routed and filled rdoq (run route-9, after the ECO of commit b2d7bcd): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis),
about 71,500 standard cells after synthesis and six SRAM macros on a
207.36 x 129.6 um die. **It is not signed off.** The current database is
route-9: the RTL of commit 04c1815, the flow of commit 8553c9f to the
detailed route (AO222x2 and OA222x2 kept out, the SRAM clock pins aimed
10 ps ahead, the own clock tree, three bounded detailed-route passes that
leave 1,406 router violations), then the timing ECO of commit b2d7bcd: Vt
swaps in place for setup, slew and hold, and registers of failing paths
made faster, with every wire kept as routed. The whole sign-off run
signoff-6 judged it. It is release 1.2 (see Release). Unless a row says
otherwise, the figures below are signoff-6's or the project checks' on this
database, and runs/closure.rst records the runs behind them.

Since release 1.2 the RTL has changed (commit f8269af, for the setup misses)
and the floorplan with it (commit 0a32f3b, report pins clear of the M5
straps), and the detailed route is bounded at seven passes instead of
three. Route-13, this RTL and floorplan through the seven passes, ended
with 2 router violations, both where the lowest output pin of an SRAM sat
48 nm above the M4 obstruction of the SRAM stacked below it. Its database
was kept only in the build cache and was lost with the machine before its
ECO, finishing and sign-off ran. Stacked SRAMs now stand 0.48 um apart
(commit c8ecd00), and route-14 rebuilds the flow with that floorplan. The
figures in this README are release 1.2's unless they name another run.

Release 1.1 (signoff-4) was judged on a database whose wires the ECO had
rewritten by mistake: the ECO's hold step extracted parasitics and then
wrote its database, and extraction reorders every routed net's wire
path. That, not the router, gave signoff-4's Min_Area, Corner_Spacing and
V1 enclosure markers by the thousand and its 11 wires missing from the
GDS. The ECO now extracts only in a step that writes no database, and
checks every net's wire path against the routed database's (commit
f1f88a9; runs/closure.rst, Route-9's wires after the ECO).

## RTL

The RTL was frozen at commit 0399715, and each later change has a reason
from a report in its commit.

- b719021: signoff-1's worst setup path (-101.1 ps) ran from the CDF store's
  pending count through the register file's read select. That select now
  comes from a registered copy of the test, and an assertion holds the copy
  equal to it.
- 04c1815: an idle-power report showed 649 registers on the free clock,
  taking 0.86 mW of a trial tree's 2.8 mW idle. 23 new clock gates put 529 of
  them behind enables, and the idle ratio on the synthesized netlist with
  ideal clocks fell from 19.0% to 9.6%. The same commit drops the two
  constant bits of the trial buffer's `replay_last`, which signoff-2's rtl
  check flagged; the rtl checks of signoff-3 to signoff-6 find no
  difference.

- f8269af: signoff-6's 25 setup misses all ended in the lane, on its rate
  and level registers behind the choice's select (192 gates through 30
  buffers) and on the lambda products behind one lambda register that fed
  all eight multipliers. The rates and levels are now picked after the J
  registers, whose readers have over 500 ps to spare, and lambda is held in
  one copy for each rate. On global routes setup went from -48.3 to
  -37.4 ps and TNS from 9.3 to 6.7 ns (route-11 global against route-9
  global).

No cycle moved at the ports in any of these changes: all twelve bench runs
trace the same port values cycle for cycle. Sign-off's lock, design, bench,
coverage and mutants checks pass on the current RTL and bench (run on
f8269af with sign-off 1.6d; on the release's RTL, signoff-6 caught 27 of 30
mutants and 19 of 20 in control logic, and the new RTL's run left the same
four survivors). The equivalence and rtl checks need a routed database of
the new RTL and have not run on it.
The die is 207.36 x 129.6 um, 26,874 um2, which the 54% starting
utilization gives on whole 10.8 um strap pitches.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -9.6 ps in func, 25 endpoints, 0.117 ns in all (signoff-6; -13.3 ps with the ECO's Vt swaps alone, signoff-5; -75.7 ps before the ECO on the flow's extraction); shift met | missed |
| hold at SS and FF | slack >= 0 | +0.7 ps at FF (signoff-6) | met |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, signoff-6; every bench run also passes on the final netlist, gatesim) | met |
| SLVT share of cells | <= 28% | 26.26% of 77,178 cells (`make check-cells`) | met |
| clock insertion delay | <= 350 ps | 328.6 ps at SS, 222.5 ps at FF, latest register from the clk pin (`make check-clock`) | met |
| clock skew | <= 80 ps | 77.0 ps at SS (251.6 to 328.6 ps, SRAM pins included) and 43.6 ps at FF (`make check-clock`) | met |
| clock pin slew at TT | <= 60 ps | 53.6 ps at most (signoff-6, clocks) | met |
| slew at SS and FF | <= 320 ps | met (signoff-6, electrical) | met |
| idle standard-cell power against full load | <= 15% | 14.7% on the final netlist with its SPEF, TT: idle 2.204 mW against load 14.996 mW, of which the tree 1.605 mW idle (`make idle-power`) | met |
| starting utilization | 54% | 53.7% at the floorplan, 60.6% after global routing (route-9 global) | met |
| static IR drop | <= 3% a rail | 1.03% (7.2 mV, VSS) at the workload's 59.9 mW (signoff-6) | met |
| cells (planned 72,000, limit 108,000) | | 70,752 synthesized (sign-off's count of synth-11; 71,492 by the flow's count), 77,178 in the final database without taps and fill (`make check-cells`) | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

The planned size was first estimated at 54,000 cells, before any synthesis;
one lane, the smallest design that meets the throughput, gives about 72,000.
Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

signoff-6 (`signoff run signoff/rdoq.toml --record -j 4`, 60 minutes, in
the project folder at commit b2d7bcd with its constraints, bench and open
items, sign-off version 1.6d) judged the routed, filled GDS of route-9
after the ECO in the func and shift modes at SS, TT and FF:

    SIGNOFF OPEN rdoq (not signed off): 24 passed; open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

| check | result |
| --- | --- |
| lock, design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 27 of 30 mutants caught and 19 of 20 in control logic |
| gatesim, equiv, rtl, crossings, size, structure | pass (equiv with `scan_en` at 0, `scan_out` not compared; rtl: 169 of 169 outputs and every register's clock proved equal to the RTL, 9,948 of 9,974 registers' next states proved and no difference in 64 random runs) |
| placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, electrical, goals | pass |
| routing | open: 1,059 markers in the sign-off's tiles, most M2 end-of-line keep-out (270), M3 spacing (235) and M4 end-of-line keep-out (132), 56 short markers between 53 pairs of nets; no opens. The router's own count after its third pass is 1,406 |
| drc | open: 47 markers in four rules (M4.AUX.3 12, M4.S.1 10, M4.S.2 12, V4.S.1-2-3 13) on 55 of 273 windows, where the router left violations; the GDS holds every wire of the database |
| lvs | open: 34 shorts where the router left them; no opens |
| slack | open: setup -9.6 ps in func at SS (25 endpoints, 0.117 ns); hold met at +0.7 ps |

Every miss is on signoff/pending with its figures, so the verdict is OPEN,
not FAIL. signoff-5, on the same wires before the register swaps, read the
same routing, drc and lvs results and -13.3 ps. Route-8 (signoff-3) had 913
routing markers, 47 drc markers in five rules and 32 lvs shorts, so what is
left is what the bounded detailed route leaves, on both.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  design review (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, with the gating change of 04c1815 and
  the lane change of f8269af.
- The self-checking testbench (tb/): twelve runs pass on the RTL and on the
  final netlist (gatesim), and the four-state check in Icarus (`make
  xcheck`) passes. The report run holds its cycle count under a fixed stall
  pattern (10,819 cycles), which catches the back pipeline's stall mutant.
- Sign-off's function checks (lock, design, bench, coverage, mutants) on
  the current RTL. CI runs them.
- The rtl check on release 1.2: its final netlist's registers and outputs
  match the RTL of 04c1815.
- Hold at SS and FF (+0.7 ps), slew at SS and FF, the clock pin slew at TT
  (53.6 ps) and the clock skew (77.0 ps at SS), on route-9 after the ECO.
- Idle power: 14.7% of full load on the final netlist with its SPEF
  (`make idle-power`, limit 15%; route-5 read 25.8%). The RTL gating of
  04c1815 and the own tree of design review C1 made the difference; the
  tree above and beside the gates still takes 1.60 of the 2.20 mW idle, so
  the margin is small.
- The timing ECO (`make eco`): Vt swaps in place, with every wire kept.
  The setup step extracts and lists the resizer's swaps; apply makes them
  with the database's own master swap; hold makes the registers of failing
  setup paths faster (49 on route-9, no SLVT past 27.5% of cells), slew
  drivers faster and hold-path cells slower, each kept only where no slack
  through the cell falls below its margin. It fails on a change that is not
  a flavour swap at the same place onto a master of the same outline, pins
  and obstructions (seen on a list that swapped a NAND2x1 for a NAND2x2),
  and on any net whose wire path differs from the routed database's (seen
  on the old hold step: 77,671 nets changed).
- The shift mode times `scan_en` as a west input into every scan flop and
  gate test enable. The flow mode's multicycle of five assumes the shift
  clock, which the shift mode checks.
- The flow from synthesis to GDS as the project's own stages (flow/), and
  the hand-off views (`make handoff`: LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of each mode, manifest), built from this database at
  commit 36896e9 (the manifest notes one uncommitted file, the sign-off's
  figure record runs/signoff.csv). The Liberty check passes at all three corners (every port
  arc and the clock latency within 10 ps of the routed macro, largest 1.6,
  1.2 and 1.0 ps at SS, TT and FF) and the stacking check passes. Each was
  seen to fail on a bad copy of route-8's views (`LIB_MUTATE` moving one SS
  setup arc by 20 ps, `STACK_MUTATE` moving one report pin by one pitch).
- Two stacked copies of route-9 timed flat across the seam (`make
  check-array PNR_DIR=<route-9>`): all 74 seam paths pass, worst +199.1 ps
  of setup at SS and +46.4 ps of hold at FF; it fails with the seam wires
  60 ps shorter (`ARRAY_MUTATE=-60`, -10.6 ps).
- The scan shift simulation on the final netlist: 8 chains, 9,901 flops
  (`make scan-shift`, 398 s).
- Whole sign-off runs on routed GDS: signoff-1 (route-4), signoff-2
  (route-5), signoff-3 (route-8), signoff-4 (route-9 with rewritten
  wires), signoff-5 and signoff-6 (route-9).

Open:

- Routing, drc and lvs on the release: route-9's three bounded passes left
  1,406 router violations; signoff-6 counts 1,059 routing markers in its
  tiles, 47 drc markers and 34 lvs shorts. Route-10 let the router go on
  from route-9's global routes: its fourth pass, the first that works only
  where violations are, took 1,406 to 56, and the seventh ended at 26. Of
  those, 20 lay between report pins 5, 14 and 23 and the M5 supply straps
  they shared an x with, which no pass can clear; the run was stopped in
  its eighth pass and wrote no database (runs/closure.rst, Route-10). The
  route is now bounded at seven passes, and the floorplan steps the north
  and south pins past the strap pairs (commit 0a32f3b). Route-11 (the new
  RTL, the old pins) reached 23 after five passes, 11 of them at the same
  report pins and 8 on the register file's gated clock nets, and was
  stopped in its sixth pass for lack of time. Route-13 (the new RTL and
  pins) ran all seven passes and ended at 2 violations, the two SRAM pin
  edges that the stacking gap of commit c8ecd00 moves apart; the register
  file's clock nets were cleared in its sixth and seventh passes.
- Setup: -9.6 ps after the ECO on the release. Every one of signoff-6's 25
  misses ended in the lane: on the rate and level registers behind the
  choice's select, which fanned out to 192 gates through 30 buffers, and
  on the lambda products behind one lambda register that fed all eight
  multipliers. Commit f8269af picks the rates and levels after the J
  registers and holds lambda in four copies (see RTL). Route-11 global read
  -37.4 ps against route-9 global's -48.3 ps, but route-12 global, the same
  RTL with the pin change on 2 threads, read -56.8 ps on the cost
  registers behind the pick that is left, so the run-to-run spread at
  global routing is as large as the change's gain and is not settled.
- Hold cells: route-9 carries 1,378 (route-8: 527), 540 of them straight on
  scan inputs, because neighbouring chain flops sit on branches that arrive
  apart at FF. They raise utilization after global routing to 60.6%.
- Release 1.2 is not signed off (see Release).
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- Surviving mutants in signoff-6's draw: bit 16 of the quantizer's partial
  sum, of which only bits 19 and up reach the rounded level (equivalent);
  the misc SRAM's chip enable held high and the back pipeline's clock gate
  enable held open, which change no port, and which only a power figure
  could show, while the sign-off lets no bench look inside the design; and
  the context unit's reset held off for its window registers (size and the
  held row, column, index and bank), which by a reading of the RTL are read
  only after a start loads them, so no port changes (not proved). A mutant
  of a RAM's idle pins was set aside by the sign-off's rule.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out; its
  rebuffering on a routed database stops with RSZ-0074, and its Vt swaps
  drop the wires of the cells they change, which the ECO works round by
  making the swaps itself.
- `make signoff` has not run end to end from a clean checkout. Stage by
  stage it takes about 4 h 40 min: synthesis 5 minutes, floorplan and
  placement 17 minutes and the tree 25 minutes at 8 threads, global
  routing 17 minutes at 8, detailed routing about 2 h 40 min at 11 to 14
  for its seven passes, the ECO about 10 minutes, finishing and GDS
  3 minutes, and sign-off 40 to 60 minutes.
- CI ends at global placement. `.ci/run` from a clean clone of commit
  228b308 with an empty HOME, at 4 cores beside a detailed route on 11
  threads, passed 6 of 6 steps in 31 minutes; on 0c65e8c at its default of
  8 cores it took 28.5 minutes, and on an otherwise idle machine 25.4. The
  20 minutes aimed at are not reached: global placement alone takes about
  15 minutes. The landing CI run on commit fe6040c passed in 24.8
  minutes.
- DRC across the seam between stacked copies is not checked, and the
  north-edge supply rail reaches 23 nm past the die in the GDS.

## Release

Release 1.2 is the database route-9 after the ECO of commit b2d7bcd, with
the views that `make handoff` built from it, and this commit's documents.
It is **not signed off**: signoff-6 is OPEN, and every miss is listed in
signoff/pending.

| part | what |
| --- | --- |
| RTL | commit 04c1815 (unchanged since) |
| flow | commit 8553c9f to the detailed route (synth-11, place-11, cts-16, route-9 global, route-9), the ECO of commit b2d7bcd (runs/runs.rst) |
| database | route-9 after the ECO: 474 Vt swaps for setup, 49 faster registers, 1 slew and 1 hold swap; every wire as routed |
| views | `make handoff` at commit 36896e9 (runs/signoff.csv uncommitted); the manifest names each view, its target, the database files' checksums and the commit |
| checks | Liberty check at SS, TT and FF and stacking check pass; scan shift, clock check and cell mix pass; idle power passes (14.7%) |
| sign-off | signoff-6: SIGNOFF OPEN, 24 passed; open: routing, drc, lvs, slack |

Signed off in 1.2: nothing as a whole. What passes in signoff-6 is listed
under Sign-off. `signoff run --release` was not run, since the run does not
pass. Release 1.1 was the same routed database with rewritten wires
(signoff-4), and release 1.0 route-8 (signoff-3); their records stay in
runs/.

## Building and testing

The project needs the machine's `signoff` command (the sign-off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3.11.

Test command (what CI runs): `make ci`

| target | what it does |
| --- | --- |
| `make bench` | every bench run on the RTL in Verilator |
| `make lint` | Verilator lint and a Yosys read of the RTL |
| `make xcheck` | the four-state reset check in Icarus |
| `make synth` | ORFS synthesis, cells by unit in build/synth/stat.txt |
| `make floorplan`, `make gpl`, `make place` | the floorplan, global placement with the scan swap, gate clones and scan chains, and the repaired, legalized placement |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing, the timing ECO on the routed database (Vt swaps in place, with every wire kept: setup at SS, then the registers of failing paths, slew and hold at SS and FF), fill with final views and SPEF, and the GDS. Detailed routing is bounded at seven passes (`ROUTE_PASSES` sets another bound). The ECO stage stands between routing and finishing; `ECO=0` finishes the routed database as it is |
| `make route-fix` | with `ROUTE_FIX=1`, the nets named in the detailed route's last report lose their wires and are routed again (`ROUTE_FIX_PASSES`, five by default), and the ECO starts from that database; it fails on a report line it cannot parse and on a net that is not in the database (both seen on hand-made reports) |
| `make drc-map` | the detailed router's violations (DRC_REPORT, the last pass by default) drawn over the placement, with counts by what they touch |
| `make check-floorplan`, `make check-place` | the floorplan, scan-chain and placed-database checks, on the placement or (`CHECK_STAGE=gpl`) the global placement |
| `make check-clock`, `make check-cells` | insertion delay and skew at SS and FF, and the SLVT share, on the final database |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle-against-load power check on the final netlist |
| `make early` | `signoff run --early` on the placed database, or on the global placement with `CHECK_STAGE=gpl` |
| `make ci` | synthesis, then lock, design, bench, coverage and mutants in sign-off beside the flow to global placement, and on that placement the early sign-off, the placed-database check and the floorplan check |
| `make handoff` | the hand-off views from the finished database (`PNR_DIR` may name another build) into build/handoff, with `make check-liberty` and `make check-stack`; `make check-array` times two stacked copies flat across their seam (setup at SS, hold at FF); each view also has its own target (`handoff-lef`, `handoff-lib`, `handoff-netlist`, `handoff-spef`, `handoff-sdc`, `handoff-gds`, `handoff-manifest`) |
| `make signoff` | the flow to GDS, the whole sign-off run and every check above that it does not make |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
