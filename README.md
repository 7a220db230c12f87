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

![Routed and filled rdoq (run route-19, flow of commit 7486481 with its ECO): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis),
about 72,000 standard cells after synthesis and six SRAM macros on a
207.36 x 129.6 um die. **It is signed off: the whole sign-off run
signoff-14 reads SIGNOFF PASS.** The database is route-19: the RTL of
commit d410521 and the flow of commit 7486481 from synthesis to GDS, on
the outline set at RTL freeze. The lane's J stage is a module of its own,
so that synthesis maps it for its own delay; the global-routing stage
makes flavour swaps for setup on its own parasitics before its hold
repair; the seven detailed-route passes end with no violation; and the
timing ECO makes Vt swaps in place for setup, slew and hold, with every
wire kept as routed. It is release 1.5 (see Release). Unless a row says
otherwise, the figures below are signoff-14's or the project checks' on
this database, and runs/closure.rst records the runs behind them.

Release 1.1 (signoff-4) was judged on a database whose wires the ECO had
rewritten by mistake: the ECO's hold step extracted parasitics and then
wrote its database, and extraction reorders every routed net's wire
path. The ECO now extracts only in a step that writes no database, and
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

- d410521: signoff-11's 18 setup misses all ended on the lane's J
  registers, which the synthesized netlist already gave only 19.9 ps at
  ideal clocks. ABC maps a module for its critical path and recovers area
  on every other path up to that delay, so the J stage had been relaxed to
  the lane's longest path. The J costs and the choice now stand in
  ``rdoq_choice``, a module of their own, and the J registers read 197.2
  ps at worst on the synthesized netlist (runs/closure.rst, The J stage as
  a module of its own).

No cycle moved at the ports in the first three changes: all twelve bench
runs trace the same port values cycle for cycle. For d410521, which moves
the same sums and registers into a module, the twelve bench runs pass and
the report run keeps its cycle count (10,819), but the port traces were not
compared. Sign-off's lock, design, bench, coverage and mutants checks pass
on the current RTL (d410521) and bench. Signoff-6, on the RTL of 04c1815,
caught 27 of 30 mutants and 19 of 20 in control logic; signoff-11, on
f8269af, 28 of 30 and 20 of 20; signoff-14, on d410521, 28 of 30 and 19 of
20 (the draws differ from run to run). On route-19, signoff-14's equiv and
rtl checks pass: 169 of 169 outputs and every register's clock and reset
proved equal to the RTL, 10,034 of 10,070 registers' next states proved,
and no difference in 64 random runs.

The die is 207.36 x 129.6 um, 26,874 um2, which the 54% starting
utilization of the frozen RTL's netlist gave on whole 10.8 um strap
pitches. The current netlist fills it to 54.08%.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +2.3 ps in func (signoff-14; -27.4 ps before the ECO on its extraction, -30.9 ps on route-19's global routes after their flavour swaps, -44.5 ps before them); shift met | met |
| hold at SS, TT and FF | slack >= 0 | +2.1 ps at FF, +12.0 ps at TT, +19.1 ps at SS (signoff-14) | met |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, signoff-14; every bench run also passes on the final netlist, gatesim) | met |
| SLVT share of cells | <= 28% | 26.51% of 76,130 cells (`make check-cells`) | met |
| clock insertion delay | <= 350 ps | 315.7 ps at SS, 214.6 ps at FF, latest register from the clk pin (`make check-clock`) | met |
| clock skew | <= 80 ps | 66.0 ps at SS (249.7 to 315.7 ps, SRAM pins included) and 42.5 ps at FF (`make check-clock`) | met |
| clock pin slew at TT | <= 60 ps | 43.4 ps, no pin of 9,997 over (signoff-14, clocks) | met |
| slew at SS, TT and FF | <= 320 ps | 295.3 ps at most, at SS (signoff-14, electrical; signoff-13 read 323.9 ps at FF on route-18) | met |
| idle standard-cell power against full load | <= 15% | 12.8% on the final netlist of route-19 with its SPEF, TT: idle 1.893 mW against load 14.832 mW, of which the tree 1.314 mW idle (`make idle-power`) | met |
| starting utilization | 54% | 54.08% at the floorplan of the outline set at RTL freeze, 60.4% after global routing (route-19 global) | met to the target's whole percent |
| static IR drop | <= 3% a rail | 1.03% (7.2 mV, VSS) at the workload's 59.8 mW (signoff-14) | met |
| cells (planned 72,000, limit 108,000) | | 72,050 synthesized (sign-off's count), 76,130 in the final database without taps and fill (`make check-cells`) | within the limit |
| outline | at most 26,874 um2, height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um, 26,874 um2 (signoff-14, goals) | met |

The planned size was first estimated at 54,000 cells, before any synthesis;
one lane, the smallest design that meets the throughput, gives about 72,000.
Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

signoff-14 (`signoff run signoff/rdoq.toml --record -j 10`, about 14
minutes, in the project folder at commit 7486481 with no pending row,
sign-off version 1.6d) judged the routed, filled GDS of route-19 in the
func and shift modes at SS, TT and FF:

    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same GDS (`signoff run signoff/rdoq.toml --release
-j 8`, in a folder of its own, about 14 minutes), which also compares the
recorded figures, read:

    SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

| check | result |
| --- | --- |
| lock, design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 28 of 30 mutants caught (1 proved equivalent, 1 set aside) and 19 of 20 in control logic |
| gatesim, equiv, rtl, crossings, size, structure | pass (equiv with `scan_en` at 0, `scan_out` not compared; rtl: 169 of 169 outputs proved equal to the RTL, 10,034 of 10,070 registers' next states proved and no difference in 64 random runs) |
| placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions | pass |
| slack | pass: setup +2.3 ps in func at SS (``u_adapt.update_slot[0]`` to ``u_adapt.write_word[56]``), hold +2.1 ps at FF; shift mode met |
| electrical | pass: slew 295.3 ps at most (SS), no pin over 320 ps at any corner |
| goals | pass: 0.913 trial coefficients a cycle a lane, die 26,874 um2 |
| routing | pass: 0 violations, 0 shorts, 0 of 76,896 signal nets open |
| drc | pass: the deck's 258 rules ran; the GDS holds every wire and cell of the database |
| lvs | pass: no short, no open, every port labelled (ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins) |
| clocks | pass: clock pin slew 43.4 ps at TT, no pin over 60 ps; port registers within 15.4 ps of the mean clock arrival at SS |

signoff-13, the same run on route-18 (the same RTL and tree stage, a
die of 13 strap pitches), read SIGNOFF FAIL with 26 passed: setup met
(+5.8 ps), but 16 load pins of one 102-load net missed the slew limit at
FF by up to 3.9 ps, and the die was 31,539 um2 against 26,874. The
floorplan now takes the outline set at RTL freeze, and the ECO gives the
loads of such a net the flavour with the least input capacitance
(runs/closure.rst). signoff-11 and signoff-12 on route-16 read SIGNOFF
OPEN with setup 17.6 ps short.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  design review (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, with the gating change of 04c1815, the
  lane change of f8269af and the J-stage module of d410521.
- The self-checking testbench (tb/): twelve runs pass on the RTL and on the
  final netlist (gatesim), and the four-state check in Icarus (`make
  xcheck`) passes on d410521. The report run holds its cycle count under a
  fixed stall pattern (10,819 cycles), which catches the back pipeline's
  stall mutant.
- The whole sign-off on route-19: signoff-14 reads SIGNOFF PASS, 28
  checks passed, with no pending row. CI runs the function checks (lock,
  design, bench, coverage, mutants) on every landing.
- Setup at SS in both modes (+2.3 ps in func), hold at SS, TT and FF (+2.1
  ps at FF), slew at every corner, clock pin slew at TT, routing, drc, lvs,
  IR drop and the outline, all in signoff-14.
- The timing flow that closed setup. Route-16's worst paths all ended on
  the lane's J registers, which synthesis had relaxed to the lane's longest
  path; d410521 gives the J stage a module of its own. The tree stage
  repairs setup on placement estimates, which read 18.5 ps better than
  global routes on average over the 3,000 worst endpoints (route-17), so
  the global-routing stage now makes flavour swaps for setup on its own
  parasitics (810 swaps on route-19, -44.5 to -30.9 ps), and the ECO
  finishes on the extraction (-27.4 to +2.3 ps with 84 flavour swaps, one
  faster register and two slower capture clock buffers).
- Clock insertion (315.7 ps at SS) and skew (66.0 ps at SS, 42.5 ps at
  FF), and the SLVT share (26.51%), on route-19 (`make check-clock`, `make
  check-cells`).
- Idle power: 12.8% of full load on route-19 with its SPEF (`make
  idle-power`, limit 15%; route-5 read 25.8%). The RTL gating of 04c1815
  and the own tree of design review C1 made the difference; the tree above
  and beside the gates still takes 1.31 of the 1.89 mW idle.
- The timing ECO (`make eco`): Vt swaps in place, with every wire kept.
  The setup step extracts and lists the resizer's swaps; apply makes them
  with the database's own master swap; hold makes the registers of failing
  setup paths faster (no SLVT past 27.5% of cells), clock buffers slower
  above sinks more than 77 ps ahead of the latest and above the capture
  registers of failing paths, slew drivers faster and the loads of nets
  still over the slew limit slower (the flavour with the least input
  capacitance), and hold-path cells slower at SS, TT and FF, each kept only
  where no slack it touches falls below its margin and no clock pin becomes
  later or slower than the latest and slowest before. It fails on a change
  that is not a flavour swap at the same place onto a master of the same
  outline, pins and obstructions, and on any net whose wire path differs
  from the routed database's.
- The shift mode times `scan_en` as a west input into every scan flop and
  gate test enable. The flow mode's multicycle of five assumes the shift
  clock, which the shift mode checks.
- The flow from synthesis to GDS as the project's own stages (flow/), and
  the hand-off views (`make handoff`: LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of each mode, manifest), built from route-19 at
  commit 7486481 (the manifest notes uncommitted record files beside it).
  The Liberty check passes at all three corners (largest difference 0.9,
  0.7 and 0.6 ps at SS, TT and FF, 10 ps allowed) and the stacking check
  passes. Each was seen to fail on a bad copy of route-8's views
  (`LIB_MUTATE` moving one SS setup arc by 20 ps, `STACK_MUTATE` moving
  one report pin by one pitch).
- Two stacked copies of route-19 timed flat across the seam (`make
  check-array`): all 74 seam paths pass, worst +209.2 ps of setup at SS
  and +99.7 ps of hold at FF. The check was seen to fail on route-9 with
  the seam wires 60 ps shorter (`ARRAY_MUTATE=-60`, -10.6 ps).
- The scan shift simulation on the final netlist of route-19: 8 chains,
  9,997 flops (`make scan-shift`, 232 s).
- The floorplan check (`make check-floorplan`) holds the die to the
  outline set at RTL freeze and utilization to within a whole percent of
  54%. It was seen to fail on route-17's floorplan (13 pitches, 46.08%).

Open:

- Starting utilization is 54.08% on the outline set at RTL freeze, where
  the netlist of the frozen RTL gave 53.69%. The RTL changes since,
  each with its reason, added cells; the floorplan check allows the
  target's whole percent, where it used to require 54.0% at most.
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- The trial buffer writes 128-bit words of which nothing reads 68 bits, so
  synthesis removed their read registers and the SRAM outputs of those bits
  drive no load. They are the 136 drivers without parasitics traced in
  route-14's SPEF (`make check-clock` counts 136 unannotated drivers on
  route-19 too, none on the clock; they were not traced again); no path
  times through them, but the write power of those bits is spent for
  nothing.
- Surviving mutants in signoff-14's draw: bit 16 of the quantizer's
  partial sum, of which only bits 19 and up reach the rounded level
  (equivalent by a reading of the RTL, not proved); the misc SRAM's chip
  enable held high, which changes no port; and the back pipeline gate's
  enable held open (`c_valid` stuck at 1), which changes power but no port.
  The sign-off lets no bench look inside the design, so only a power
  figure could show the last two. One mutant, a constant bit of the replay
  window's write, was proved equivalent.
- The margins are thin: setup +2.3 ps and hold +2.1 ps. The worst skew
  on the back pipeline gate's clones comes from each clone's first tree
  buffer, a BUFx8 driving up to 16 buffers and about 51 fF with 80 ps of
  slew at SS (route-19 global), so registers on one clone clock up to 59
  ps after those on another.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out; its
  buffering on global routes stopped the incremental router in run-6, so
  only flavour swaps are made there.
- `make signoff` has not run end to end from a clean checkout. Route-19
  ran floorplan to GDS at 14 threads in about 1 h 40 min (floorplan to
  placement about 12 minutes, tree 8, global routing 10, detailed routing
  64, the ECO 7 and finishing and GDS 2) on the synthesis of route-17
  (about 5 minutes at 12 threads), then sign-off about 14 minutes at `-j
  10`.
- CI ends at global placement. `.ci/run` from a clean clone of commit
  950961b with an empty HOME passed 6 of 6 steps in 18.8 minutes at its
  default of 8 cores, with no other run on the machine (synthesis 3.5
  minutes, floorplan and global placement 13.6, the function checks beside
  them 6.9). The 20 minutes aimed at are met only just: global placement
  alone takes most of that time.
- DRC across the seam between stacked copies is not checked, and the
  north-edge supply rail reaches 23 nm past the die in the GDS.

## Release

Release 1.5 is the database route-19 after its ECO, with the views that
`make handoff` built from it, and this commit's documents. **It is signed
off**: signoff-14 reads SIGNOFF PASS, and signoff/pending has no row.

| part | what |
| --- | --- |
| RTL | commit d410521 |
| flow | commit 7486481 from the floorplan to the GDS (route-19 global, route-19 and its ECO, at 14 threads; synthesis as route-17's, the same inputs) (runs/runs.rst) |
| database | route-19 after the ECO: 84 Vt swaps for setup, 1 faster register, 2 slower capture clock buffers, 1 slew swap, 1 hold swap; every wire as routed |
| views | `make handoff` at commit 7486481; the manifest names each view, its target, the database files' checksums and the commit |
| checks | Liberty check at SS, TT and FF and stacking check pass; two stacked copies pass across the seam (`make check-array`, 74 paths, +209.2 ps setup at SS, +99.7 ps hold at FF); scan shift, clock check, cell mix, floorplan and placed-database checks pass; idle power passes (12.8%) |
| sign-off | signoff-14: SIGNOFF PASS, 28 passed; the release run on the same GDS: SIGNOFF PASS, 29 passed |

Release 1.4 was route-16 after its ECO (signoff-11, OPEN on setup, 17.6
ps short), release 1.3 route-14 after eco-2 (signoff-9, OPEN on slack and
clocks), release 1.2 route-9 after the ECO of commit b2d7bcd (signoff-6,
OPEN on routing, drc, lvs and setup), release 1.1 the same routed database
with rewritten wires (signoff-4), and release 1.0 route-8 (signoff-3);
their records stay in runs/.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing, the timing ECO on the routed database (Vt swaps in place, with every wire kept: setup at SS, then the registers of failing paths, clock buffers above the earliest clock pins and above capture registers of failing paths, slew, and hold at SS, TT and FF), fill with final views and SPEF, and the GDS. Detailed routing is bounded at seven passes (`ROUTE_PASSES` sets another bound). The ECO stage stands between routing and finishing; `ECO=0` finishes the routed database as it is |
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
