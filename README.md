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

![Routed and filled rdoq (run route-16, flow of commit bf2ed62 with its ECO): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis),
about 71,100 standard cells after synthesis and six SRAM macros on a
207.36 x 129.6 um die. **It is not signed off.** The current database is
route-16: the RTL of commit f8269af and the flow of commit bf2ed62 from
synthesis to GDS, whose tree keeps registers joined by near-critical paths
on one gate clone and moves far leaf buffers to their registers, and whose
hold repair keeps a margin on the input ports. The seven detailed-route
passes end with no violation, and the timing ECO makes Vt swaps in place
for setup, slew and hold, makes the registers of failing paths faster and
clock buffers slower above the earliest clock pins and above the capture
registers of failing paths, with every wire kept as routed. The whole
sign-off run signoff-11 judged it, and it is release 1.4 (see Release).
Unless a row says otherwise, the figures below are signoff-11's or the
project checks' on this database, and runs/closure.rst records the runs
behind them.

Every sign-off check passes on route-16 but one: setup at SS in the func
mode misses by 17.6 ps on 18 endpoints of the lane. Hold and the clock pin
slew at TT, open on route-14, now pass; see What is closed and what is
open.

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

No cycle moved at the ports in any of these changes: all twelve bench runs
trace the same port values cycle for cycle. Sign-off's lock, design, bench,
coverage and mutants checks pass on the current RTL (f8269af) and bench.
Signoff-6, on the RTL of 04c1815, caught 27 of 30 mutants and 19 of 20 in
control logic; signoff-8, on the current RTL, caught 28 of 30 and 19 of 20,
and signoff-11 28 of 30 and 20 of 20.
On route-16, signoff-11's equiv and rtl checks pass: 169 of 169 outputs and
every register's clock and reset proved equal to the RTL, 10,042 of 10,068
registers' next states proved, and no difference in 64 random runs. The
setup gain of f8269af is not settled: route-12 global and route-14 global,
the same RTL, read -56.8 and -60.4 ps.

The die is 207.36 x 129.6 um, 26,874 um2, which the 54% starting
utilization gives on whole 10.8 um strap pitches.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -17.6 ps in func, 18 endpoints, 0.147 ns in all (signoff-11; -32.5 ps before the ECO on the ECO's extraction, -43.4 ps on route-16's global routes); shift met | missed |
| hold at SS, TT and FF | slack >= 0 | +1.0 ps at TT, +1.7 ps at FF, +2.2 ps at SS (signoff-11) | met |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, signoff-11; every bench run also passes on the final netlist, gatesim) | met |
| SLVT share of cells | <= 28% | 24.16% of 78,194 cells (`make check-cells`) | met |
| clock insertion delay | <= 350 ps | 328.4 ps at SS, 220.2 ps at FF, latest register from the clk pin (`make check-clock`) | met |
| clock skew | <= 80 ps | 75.0 ps at SS (253.3 to 328.4 ps, SRAM pins included) and 43.1 ps at FF (`make check-clock`) | met |
| clock pin slew at TT | <= 60 ps | 46.1 ps, no pin of 9,995 over (signoff-11, clocks; route-14 read 84.7 ps on 13 pins) | met |
| slew at SS and FF | <= 320 ps | 312.4 ps at most, at FF (signoff-11, electrical) | met |
| idle standard-cell power against full load | <= 15% | 13.6% on the final netlist of route-16 with its SPEF, TT: idle 2.029 mW against load 14.892 mW, of which the tree 1.453 mW idle (`make idle-power`) | met |
| starting utilization | 54% | 53.7% at the floorplan, 60.9% after global routing (route-16 global) | met |
| static IR drop | <= 3% a rail | 1.03% (7.2 mV, VSS) at the workload's 59.8 mW (signoff-11) | met |
| cells (planned 72,000, limit 108,000) | | 71,115 synthesized (sign-off's count), 78,194 in the final database without taps and fill (`make check-cells`) | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

The planned size was first estimated at 54,000 cells, before any synthesis;
one lane, the smallest design that meets the throughput, gives about 72,000.
Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

signoff-10 (`signoff run signoff/rdoq.toml --record -j 10`, about 14
minutes, in the project folder at commit bf2ed62 with release 1.3's
pending rows, sign-off version 1.6d) judged the routed, filled GDS of
route-16 in the func and shift modes at SS, TT and FF:

    SIGNOFF FAIL rdoq (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check failed only because its pending row had nothing left to
cover, so that row is removed and the slack row now carries setup alone.
signoff-11, the same run on the same database with those rows, and
signoff-12 (13.5 minutes at `-j 12`), with this commit's pending rows,
whose slack row gives its reason anew after a later tree trial, both read:

    SIGNOFF OPEN rdoq (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives signoff-11's results; signoff-10's and signoff-12's are the
same check by check apart from the pending rows.

| check | result |
| --- | --- |
| lock, design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 28 of 30 mutants caught (1 proved equivalent, 1 set aside) and 20 of 20 in control logic |
| gatesim, equiv, rtl, crossings, size, structure | pass (equiv with `scan_en` at 0, `scan_out` not compared; rtl: 169 of 169 outputs proved equal to the RTL, 10,042 of 10,068 registers' next states proved and no difference in 64 random runs) |
| placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, electrical, goals | pass |
| routing | pass: 0 violations, 0 shorts, 0 of 78,960 signal nets open |
| drc | pass: the deck's 258 rules ran; the GDS holds every wire and cell of the database |
| lvs | pass: no short, no open, every port labelled (ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins) |
| clocks | pass: clock pin slew 46.1 ps at TT, no pin over 60 ps; port registers within 32.8 ps of the mean clock arrival |
| slack | open: setup -17.6 ps in func at SS (18 endpoints, 0.147 ns); hold, the shift mode and every other item pass |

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
- The rtl and equiv checks on route-16: its final netlist's registers and
  outputs match the RTL of f8269af.
- Routing, drc and lvs on route-16 (signoff-11), as on route-14
  (signoff-8). The seven-pass detailed route ended with no violation in 55
  minutes at 14 threads; stacked SRAMs stand 0.48 um apart since commit
  c8ecd00.
- Hold at SS, TT and FF on route-16 (worst +1.0 ps at TT). Route-14 missed
  it by 2.0 ps at FF on west inputs; the hold repair on global routes now
  gives the input ports 15 ps more margin, since their budgets count from
  the mean clock arrival while the capture clock moves with routing.
- Clock pin slew at TT on route-16: 46.1 ps at most, where route-14 read
  84.7 ps on 13 pins. The tree stage moves a leaf buffer with a register
  over 70 um away to the middle of its registers' box and makes it BUFx12f
  (two leaves of the trial buffers' SRAM pin gates, 113 and 107 um from
  their farthest register before, 48.5 um after). Cutting such leaves into
  parts took insertion to 369.5 ps (route-15 global) and was not kept.
- Slew at SS and FF, clock insertion (328.4 ps at SS) and clock skew (75.0
  ps at SS, 43.1 ps at FF) on route-16. The ECO's skew step made the two
  earliest SRAM pins' buffers slower.
- Idle power: 13.6% of full load on route-16 with its SPEF (`make
  idle-power`, limit 15%; route-5 read 25.8%). The RTL gating of 04c1815
  and the own tree of design review C1 made the difference; the tree above
  and beside the gates still takes 1.45 of the 2.03 mW idle.
- The timing ECO (`make eco`): Vt swaps in place, with every wire kept.
  The setup step extracts and lists the resizer's swaps; apply makes them
  with the database's own master swap; hold makes the registers of failing
  setup paths faster (64 on route-16, no SLVT past 27.5% of cells), clock
  buffers slower above sinks more than 77 ps ahead of the latest and above
  the capture registers of failing paths (19 on route-16), slew drivers
  faster and hold-path cells slower at SS, TT and FF, each kept only where
  no slack it touches falls below its margin and no clock pin becomes later
  or slower than the latest and slowest before. It reads its parasitics
  before its constraints, since the port budgets count from the mean clock
  arrival. It fails on a change that is not a flavour swap at the same place
  onto a master of the same outline, pins and obstructions (seen on a list
  that swapped a NAND2x1 for a NAND2x2), and on any net whose wire path
  differs from the routed database's (seen on the old hold step: 77,671
  nets changed).
- The shift mode times `scan_en` as a west input into every scan flop and
  gate test enable. The flow mode's multicycle of five assumes the shift
  clock, which the shift mode checks.
- The flow from synthesis to GDS as the project's own stages (flow/), and
  the hand-off views (`make handoff`: LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of each mode, manifest), built from route-16 at
  commit bf2ed62 (the manifest notes uncommitted record files beside it).
  The Liberty check passes at all three corners (largest difference 1.4,
  0.9 and 0.8 ps at SS, TT and FF, 10 ps allowed) and the stacking check
  passes. Each was seen to fail on a bad copy of route-8's
  views (`LIB_MUTATE` moving one SS setup arc by 20 ps, `STACK_MUTATE`
  moving one report pin by one pitch).
- Two stacked copies of route-16 timed flat across the seam (`make
  check-array`): all 74 seam paths pass, worst +162.3 ps of setup at SS
  and +100.3 ps of hold at FF. The check was seen to fail on route-9
  with the seam wires 60 ps shorter (`ARRAY_MUTATE=-60`, -10.6 ps).
- The scan shift simulation on the final netlist of route-16: 8 chains,
  9,995 flops (`make scan-shift`, 225 s).
- Whole sign-off runs on routed GDS: signoff-1 (route-4), signoff-2
  (route-5), signoff-3 (route-8), signoff-4 (route-9 with rewritten
  wires), signoff-5 and signoff-6 (route-9), signoff-7 and signoff-8
  (route-14 after eco-1 and eco-2), signoff-9 (route-14 after eco-2), and
  signoff-10 to signoff-12 (route-16; signoff-12 with this commit's
  pending rows).

Open:

- Setup: -17.6 ps in func at SS on 18 endpoints, all in the lane's J
  stage, into its cost registers (0.147 ns in all; route-14: -23.2 ps on
  53). The worst launches at ``m_product_low[20]`` on the back pipeline
  gate's own branch and captures at ``cost_a[1]`` on the gate's clone 5.
  The tree stage now keeps registers joined by the 20 worst paths into
  each endpoint (under 100 ps of ideal-clock slack) on one clone; this
  pair was not among them. Taking 200 paths put the whole cone on one clone
  of 309 registers, but read -50.7 ps on global routes (tree-cluster400):
  within one clone the tree builder's sub-branches differ by 24 ps and more
  on global routes, as the clones did. The data cells
  are SLVT or have no faster flavour, and the ECO neither resizes nor
  moves cells. Two more trials gained little: a setup repair on route-16's
  global routes gained 6.4 ps on the worst path (grt-setup16), and a
  branch balance by whole delay stages on global routes found nothing to
  move (tree-rebalance). What is left is the J stage itself (a six-term
  sum, its sign and a select that fans out to 74 register bits, about
  900 ps at SS) or a tree below the gate clones balanced on routed
  wires (runs/closure.rst).
- Release 1.4 is not signed off (see Release).
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- The trial buffer writes 128-bit words of which nothing reads 68 bits, so
  synthesis removed their read registers and the SRAM outputs of those bits
  drive no load. They are the 136 drivers without parasitics traced in
  route-14's SPEF (route-16's were not traced again); no path times through
  them, but the write power of those bits is spent for nothing.
- Surviving mutants in signoff-11's draw: bit 16 of the quantizer's
  partial sum, of which only bits 19 and up reach the rounded level
  (equivalent by a reading of the RTL, not proved), and the misc SRAM's
  chip enable held high, which changes no port and which only a power
  figure could show, while the sign-off lets no bench look inside the
  design. One mutant, a constant bit of the replay window's write, was
  proved equivalent. The context unit's reset held off for its window
  registers and the back pipeline's clock gate enable held open (`c_valid`
  stuck at 1, a survivor in signoff-8's draw) were set aside by the
  sign-off's rule in this draw.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out; its
  rebuffering on a routed database stops with RSZ-0074, and its Vt swaps
  drop the wires of the cells they change, which the ECO works round by
  making the swaps itself.
- `make signoff` has not run end to end from a clean checkout. Route-14
  ran from an empty build folder at 14 threads in about 2 h 10 min to the
  GDS (synthesis to global routing 29 minutes, detailed routing 63, the
  ECO about 15, finishing and GDS 4), then sign-off 14 minutes at `-j 10`.
  Route-16 reused route-14's synthesis and ran floorplan to GDS in a chain
  of its own: floorplan to placement about 12 minutes, tree 8, global
  routing 6, detailed routing 55, the ECO 6 and finishing and GDS under 2.
  Its global routing ran twice, since its first session read a script
  that was being edited (runs/closure.rst).
- CI ends at global placement. `.ci/run` from a clean clone of commit
  228b308 with an empty HOME, at 4 cores beside a detailed route on 11
  threads, passed 6 of 6 steps in 31 minutes; on 0c65e8c at its default of
  8 cores it took 28.5 minutes, and on an otherwise idle machine 25.4. The
  20 minutes aimed at are not reached: global placement alone takes about
  15 minutes. The landing CI run on commit fe6040c passed in 24.8
  minutes, and `.ci/run` from a clean clone of commit 4164c98 with an
  empty HOME passed 6 of 6 steps in 13.6 minutes at its default of 8
  cores, with no other run on the machine.
- DRC across the seam between stacked copies is not checked, and the
  north-edge supply rail reaches 23 nm past the die in the GDS.

## Release

Release 1.4 is the database route-16 after its ECO, with the views that
`make handoff` built from it, and this commit's documents. It is **not
signed off**: signoff-11 and signoff-12 are SIGNOFF OPEN (27 passed; open:
slack), and the miss is listed in signoff/pending.

| part | what |
| --- | --- |
| RTL | commit f8269af (unchanged since) |
| flow | commit bf2ed62 from the floorplan to the GDS (route-16 global, route-16 and its ECO, at 14 threads; synthesis as route-14's, the same inputs) (runs/runs.rst) |
| database | route-16 after the ECO: 222 Vt swaps for setup, 64 faster registers, 21 slower clock buffers, 2 slew swaps, no hold swap; every wire as routed |
| views | `make handoff` at commit bf2ed62; the manifest names each view, its target, the database files' checksums and the commit |
| checks | Liberty check at SS, TT and FF and stacking check pass; two stacked copies pass across the seam (`make check-array`, 74 paths, +162.3 ps setup at SS, +100.3 ps hold at FF); scan shift, clock check and cell mix pass; idle power passes (13.6%) |
| sign-off | signoff-11: every check passes but slack, whose setup misses by 17.6 ps in func at SS; hold, clocks, routing, drc and lvs pass |

Signed off in 1.4: nothing as a whole. What passes in signoff-11 is listed
under Sign-off. `signoff run --release` was not run, since the run does not
pass. Release 1.3 was route-14 after eco-2 (signoff-9, OPEN on slack and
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
