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

![Routed and filled rdoq (run route-8): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis),
about 72,000 standard cells after synthesis and six SRAM macros on a
207.36 x 129.6 um die. **It is not signed off.** Release 1.0 (see Release)
is route-8: the RTL of commit 04c1815, the flow of commit 3006d5f, the own
clock tree, three bounded detailed-route passes (1,300 router violations
left), finished without the timing ECO and judged by the whole sign-off run
signoff-3. Unless a row says otherwise, the figures below are signoff-3's,
and runs/closure.rst records the runs behind them.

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
  check flagged; signoff-3's rtl check of route-8 finds no difference.

No cycle moved at the ports in either change: all twelve bench runs trace
the same port values cycle for cycle. Sign-off's lock, design, bench,
coverage and mutants checks pass on the current RTL and bench (run
r8.function; signoff-3 again: 27 of 30 mutants caught and 19 of 20 in
control logic). The die
is 207.36 x 129.6 um, 26,874 um2, which the 54% starting utilization gives
on whole 10.8 um strap pitches.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -83.6 ps in func, 195 endpoints, 3.743 ns in all (signoff-3, route-8 without the ECO); shift met. The ECO's sizing took it to +2.0 ps on its extraction before routing again (runs/closure.rst, The ECO on route-8) | missed |
| hold at SS and FF | slack >= 0 | -3.3 ps at FF on one endpoint, from `scan_in[7]` (signoff-3) | missed |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, signoff-3; every bench run also passes on route-8's netlist, gatesim) | met |
| SLVT share of cells | <= 28% | 24.4% of 76,374 cells (`make check-cells`, route-8) | met |
| clock insertion delay | <= 350 ps | 334.9 ps at SS, 225.2 ps at FF, latest register from the clk pin (`make check-clock`, route-8) | met |
| clock skew | <= 80 ps | 81.7 ps at SS (253.2 to 334.9 ps, SRAM pins included) and 43.9 ps at FF (`make check-clock`, route-8) | missed at SS |
| clock pin slew at TT | <= 60 ps | 60.7 ps on 2 registers (signoff-3) | missed |
| slew at SS and FF | <= 320 ps | 331.4 ps at FF on 22 loads of one BUFx10 (signoff-3) | missed |
| idle standard-cell power against full load | <= 15% | 14.7% on route-8's netlist with its SPEF, TT: idle 2.204 mW against load 14.981 mW, of which the tree 1.632 mW idle (`make idle-power`) | met |
| starting utilization | 54% | 53.7% at the floorplan, 59.8% after global routing (route-8 global) | met |
| static IR drop | <= 3% a rail | 1.03% (7.2 mV, VSS) at the workload's 59.9 mW (signoff-3) | met |
| cells (planned 72,000, limit 108,000) | | 70,432 synthesized (signoff-3's count of synth-10), 76,374 in route-8's final database without taps and fill (`make check-cells`) | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

The planned size was first estimated at 54,000 cells, before any synthesis;
one lane, the smallest design that meets the throughput, gives about 72,000.
Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

signoff-3 (`signoff run signoff/rdoq.toml --record -j 7`, 42 minutes, from
a clean worktree of commit 3006d5f) judged route-8's routed, filled GDS in
the func and shift modes at SS, TT and FF, with the RTL and bench of commit
04c1815:

    SIGNOFF FAIL rdoq (not signed off): 20 passed; failed: rtl, electrical; open: routing, drc, lvs, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

| check | result |
| --- | --- |
| design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 27 of 30 mutants caught |
| lock | not applicable in that run, which stood in a worktree outside the project folder; from the project folder at commit 695faa2 it passes (`signoff run --only lock`, run lock8) |
| gatesim, equiv, crossings, size, structure | pass (equiv with `scan_en` at 0, `scan_out` not compared) |
| rtl | every register and output matches the RTL; it failed only because the open-items list still named it, and that row is gone |
| placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals | pass |
| routing | 913 rule violations, 54 of them shorts; no opens |
| drc | 47 markers in five M4 to V5 rules on 55 of 273 windows, where the router left violations |
| lvs | 32 shorts, no opens |
| slack | setup -83.6 ps in func at SS; hold -3.3 ps at FF on one scan input path |
| clocks | clock pin slew 60.7 ps at TT on 2 registers (limit 60); port skew met |
| electrical | 22 loads of one BUFx10 at 331.4 ps of slew at FF (limit 320) |

The misses stand in signoff/pending with their figures. signoff-2 on
route-5 (the previous RTL) had 1,688 routing violations, 76 drc markers,
97 lvs shorts and -19.8 ps of setup; runs/closure.rst compares the two.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  design review (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, with the gating change of 04c1815.
- The self-checking testbench (tb/): twelve runs pass on the RTL and on
  route-8's netlist (gatesim), and the four-state check in Icarus (`make
  xcheck`) passes. The report run holds its cycle count under a fixed stall
  pattern (10,819 cycles), which catches the back pipeline's stall mutant.
- Sign-off's function checks on the current RTL (r8.function, signoff-3).
  CI runs them with lock.
- The rtl check: route-8's registers and outputs match the RTL.
- Idle power: 14.7% of full load on route-8's routed netlist with its SPEF
  (`make idle-power`, limit 15%), from 25.8% on route-5. The RTL gating of
  04c1815 and the own tree of design review C1 made the difference; the
  tree above and beside the gates still takes 1.63 of the 2.20 mW idle.
- The shift mode times `scan_en` as a west input into every scan flop and
  gate test enable. The flow mode's multicycle of five assumes the shift
  clock, which the shift mode checks.
- The flow from synthesis to GDS as the project's own stages (flow/), and
  the hand-off views (`make handoff`: LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of each mode, manifest), built from route-8 by a clean
  checkout of commit 3006d5f. The Liberty check passes at all three corners
  (every port arc and the clock latency within 10 ps of the routed macro,
  largest 1.9 ps at SS) and the stacking check passes; each was seen to
  fail on a bad copy of route-8's views (`LIB_MUTATE` moving one SS setup
  arc by 20 ps, `STACK_MUTATE` moving one report pin by one pitch).
- The scan shift simulation on route-8's netlist: 8 chains, 9,901 flops
  (`make scan-shift`).
- Whole sign-off runs on routed GDS: signoff-1 (route-4), signoff-2
  (route-5) and signoff-3 (route-8).

Open:

- Routing, drc and lvs: the detailed route is bounded at three passes. With
  the own tree and the gated RTL (route-8) the three passes took 2 h 21 min
  at 12 threads, against 3 h 47 min for route-5, and left 1,300 router
  violations (route-5: 2,169); the sign-off counts 913, with 54 shorts, 47
  drc markers and 32 lvs shorts. The first pass still leaves about 19,600,
  mostly M2 end-of-line faults at cell pins and M3 spacing at the supply
  via stacks, and the rest lie mostly over the register file. An unbounded
  route of route-8's kind has not been run; with the second pass at 58
  minutes and the third at 41 it is now within reach of a session.
- Setup: -83.6 ps on route-8. The own tree's paths between branches share
  only the root, so the 5% derates count on about 300 ps of insertion, and
  the largest branches spread by up to 31 ps inside. A trial with stronger
  subtree buffers (cts-15) did not help. The ECO's sizing reaches +2.0 ps on
  route-8's extraction before rerouting; its detailed route on the routed
  database (a whole-die pass) has not finished in a session yet.
- Hold: -3.3 ps at FF from `scan_in[7]`, which the ECO's hold step repairs;
  not yet run to the end.
- Slew: one BUFx10 with 81 loads is 11 ps over at FF; the ECO's hold step
  sizes it up (BUFx24, tried on route-8's final database).
- Clock: skew at SS is 81.7 ps against 80 (SRAM pin 253.2 ps, latest
  register 334.9 ps), and two register clock pins are 0.7 ps over the TT
  slew limit.
- Release 1.0 is not signed off (see Release).
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- Surviving mutants: two are equivalent (the reset of the context unit's
  held index, written before it is ever read, and bit 16 of the quantizer's
  partial sum, of which only bits 19 and up reach the rounded level). Two
  change no port: the misc SRAM's chip enable held high and the back
  pipeline's clock gate enable held open. Only a power figure could show
  them, and the sign-off does not let a bench look inside the design.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out; its
  rebuffering on a routed database stops with RSZ-0074, so the ECO sizes
  only.
- `make signoff` has not run end to end from a clean checkout. Route-8's
  stages ran one by one: the tree 25 minutes at 3 threads, global routing
  28 minutes at 4, detailed routing 2 h 21 min at 12, finishing 3 minutes
  and sign-off 42 minutes at 7, after synthesis and placement (about
  26 minutes to global placement in CI, plus the placement repairs). The
  ECO's whole-die routing pass comes on top, so the five hours are not yet
  shown.
- CI ends at global placement. `.ci/run` from a clean clone of commit
  c0e7b96 passed 6 of 6 steps at 4 cores, beside other runs, in about
  35 minutes (synthesis 464 s, floorplan and global placement 1,193 s,
  early sign-off 397 s, with the function checks alongside in 1,170 s).
  The 20 minutes aimed at are not reached; global placement alone takes
  about 15 minutes.
- Hold between abutted copies and DRC across the seam are not checked, and
  the north-edge supply rail reaches 23 nm past the die in the GDS.

## Release

Release 1.0 is the database route-8 with the views that `make handoff`
built from it, and this commit's documents. It is **not signed off**:
signoff-3 fails, and every miss is listed in signoff/pending.

| part | what |
| --- | --- |
| RTL | commit 04c1815 (unchanged since) |
| flow | commit 3006d5f (synth-10, place-10, cts-14, route-8 global, route-8: runs/runs.rst) |
| database | route-8, finished without the ECO |
| views | `make handoff PNR_DIR=...` from a clean worktree of commit 3006d5f; the manifest names each view, its target, the database files' checksums and the commit |
| checks | Liberty check at SS, TT and FF and stacking check pass; scan shift passes; clock check fails on skew at SS by 1.7 ps |
| sign-off | signoff-3: SIGNOFF FAIL, 20 passed; open: routing, drc, lvs, slack, clocks; failed: electrical, and rtl only on its stale pending row |

Signed off in 1.0: nothing as a whole. What passes in signoff-3 is listed
under Sign-off. `signoff run --release` was not run, since the run does not
pass.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing, the timing ECO on the routed database (Vt swaps in place, with no wire changed: setup at SS, then slew and hold at SS and FF), fill with final views and SPEF, and the GDS. Detailed routing is bounded at three passes (`ROUTE_PASSES` sets another bound). The ECO stage stands between routing and finishing; `ECO=0` finishes the routed database as it is |
| `make drc-map` | the detailed router's violations (DRC_REPORT, the last pass by default) drawn over the placement, with counts by what they touch |
| `make check-floorplan`, `make check-place` | the floorplan, scan-chain and placed-database checks, on the placement or (`CHECK_STAGE=gpl`) the global placement |
| `make check-clock`, `make check-cells` | insertion delay and skew at SS and FF, and the SLVT share, on the final database |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle-against-load power check on the final netlist |
| `make early` | `signoff run --early` on the placed database, or on the global placement with `CHECK_STAGE=gpl` |
| `make ci` | synthesis, then lock, design, bench, coverage and mutants in sign-off beside the flow to global placement, and on that placement the early sign-off, the placed-database check and the floorplan check |
| `make handoff` | the hand-off views from the finished database (`PNR_DIR` may name another build) into build/handoff, with `make check-liberty` and `make check-stack`; each view also has its own target (`handoff-lef`, `handoff-lib`, `handoff-netlist`, `handoff-spef`, `handoff-sdc`, `handoff-gds`, `handoff-manifest`) |
| `make signoff` | the flow to GDS, the whole sign-off run and every check above that it does not make |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
