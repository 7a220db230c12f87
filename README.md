# Siping-RDOQ

Siping-RDOQ is the rate-distortion quantizer of an AV1 live encoder, built as
one ASAP7 hard macro (`rdoq`) at 1.0 GHz. It quantizes transform
coefficients by reciprocal multiply, scores the levels L and L-1 of every
coefficient by distortion plus rate from the tile's adaptive CDFs, sets the
end of block by running cost, and keeps the cheapest trial of each block. On
commit it replays that trial through AV1 CDF adaptation at one symbol a
cycle, sends the levels east to the entropy coder and the block's bits north
on a report chain. Eight copies stand in a column, one per tile column of
4K60 10-bit 4:2:0.

![Routed and filled rdoq (run route-4): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis), about
79,000 standard cells and six SRAM macros on a 207.36 x 129.6 um die. The
figures below come from the runs named in runs/runs.rst (runs/full_pass.rst
for this pass), all at 12 threads on the RTL of commit 0399715: synthesis
synth-7, placement place-7, clock tree cts-8, global routing route-3 and
detailed routing route-4, made by the flow of commit f475eb3, and the whole
sign-off run signoff-1 on route-4's GDS with the bench of commit f0e19b2.
The closure pass that followed (runs/closure.rst) changed the RTL in one
place (commit b719021) and the flow (commit 598bd69), and took the design
again through synthesis (synth-8), placement (place-8), the tree (cts-9)
and global routing (route-5) at 11 threads, and into its bounded detailed
route at 12 threads, whose three passes left 22,380, 3,357 and 2,169
violations (route-4: 27,103, 4,982 and 3,727) in 3 h 47 min. Route-5 has
not been finished or reached sign-off;
the figures in the tables below are still signoff-1's unless a row says
otherwise.

## RTL freeze

The RTL was frozen at commit 0399715. Commit b719021 changed it once since,
for the worst setup path of signoff-1: the register file's adaptation read
select now comes from a registered copy of the CDF store's pending test.
No cycle moved at the ports, and an assertion holds the copy equal to the
test. Sign-off's lock, design, bench, coverage and mutants checks pass on
it (run r5.function, the same five surviving mutants). Its rtl, equiv and
gatesim checks need a finished database and have not run on it yet. The die is 207.36 x 129.6 um, 26,874
um2, which is what the 54% starting utilization gives for this netlist on
whole 10.8 um strap pitches (53.7% at the floorplan). From here an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

The change that the first full pass called for was the gating of the trial
buffer SRAM wrappers' address and write data registers (272 flops that
loaded every cycle). The rest of the idle power miss lies in the clock tree
above the gates, which is the flow's to fix: with 83 of the 93 gates left
whole at the root, their enables still met timing after the tree (trial
cts-x4), so the enables need no earlier registers.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -101.1 ps in func, 162 endpoints, 2.75 ns in all, on route-4's extracted routes (signoff-1); met in shift | missed |
| hold at SS and FF | slack >= 0 | -10.1 ps at FF, 3 endpoints into SRAM write data pins, in func and shift (signoff-1); met at SS | missed |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload` on the RTL, signoff-1; every bench run also passes on route-4's netlist) | met |
| SLVT share of cells | <= 28% | 25.7% of 78,955 cells (`make check-cells`, route-4) | met |
| clock insertion delay | <= 350 ps | 311.8 ps at SS, 212.3 ps at FF, over every register and SRAM pin (`make check-clock`, route-4's SPEF) | met |
| clock skew | <= 80 ps | 60.9 ps at SS, 40.9 ps at FF, same run | met |
| idle standard-cell power against full load | <= 15% | 25.9% on route-4's netlist with its SPEF, TT: idle 5.174 mW against load 19.939 mW (`make idle-power`) | missed |
| starting utilization | 54% | 53.7% at the floorplan, 62% routed | met |
| static IR drop | <= 3% a rail | 0.82% (5.8 mV), static, at the workload's power (signoff-1) | met |
| cells (planned 54,000, limit 108,000) | | 72,048 synthesized, 78,955 routed without fill and taps | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

The whole sign-off run signoff-1 (`signoff run signoff/rdoq.toml -j 11
--record`, 45 minutes) judged route-4's routed, filled GDS in the func
and shift modes at SS, TT and FF. Its verdict is SIGNOFF FAIL with 22 checks passed.
The failure of clocks came only from a stale row in the list of open items
(nothing failed under it). With that row removed, clocks passed alone
(run rdoq.clocks, `--only clocks`), so what is left open is routing, drc,
lvs, slack and electrical. The runs table
and runs/full_pass.rst hold its lines.

| check | result |
| --- | --- |
| lock, design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 27 of 30 mutants caught and 18 of 20 in control logic |
| gatesim | pass: every bench run on the synthesized and the routed netlist |
| size, equiv, structure, crossings | pass (equiv with `scan_en` at 0, `scan_out` not compared) |
| rtl | pass; 26 of 30,456 compare points rest on 20,000 random cycles, not a proof |
| placement, macros, grid | pass |
| routing | no opens and no net outside the die or above M7; 3,124 rule violations by the check's count, 240 of them shorts, most of the rest end-of-line keep-out on M2 and spacing on M3 |
| antenna | not applicable: the kit has no antenna rules |
| drc | 191 markers in six M4 to V6 rules on 55 of the 273 windows, on layers where the router left violations (not matched place by place) |
| lvs | 120 shorts, among them VDD to VSS; no opens |
| power | pass |
| ir | pass: 0.82% (5.8 mV) static drop at the workload's 64.9 mW, SRAMs included |
| corners, parasitics, sdc, constrained, exceptions | pass |
| clocks | pass (run rdoq.clocks, after the stale row was removed): skew 57 ps at SS, clock-pin slew 59 ps |
| slack | setup -101.1 ps in func at SS (shift met); hold -10.1 ps at FF on 3 SRAM write data pins, both modes |
| electrical | 12 pins over the 320 ps slew limit at SS, worst 366 ps, in both modes |
| goals | pass: 0.913 trial coefficients a cycle a lane, against 0.745 |
| record | not compared: this run wrote runs/signoff.csv (23 figures) with `--record` |

Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing. The misses stand in signoff/pending with their figures.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst) and the
  design review (doc/design_review.rst), with the cases found against the
  clock gate clones (C1 to C4).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, frozen at commit 0399715.
- The self-checking testbench (tb/): all twelve runs pass on the RTL and on
  route-4's netlist, and the four-state check in Icarus (`make xcheck`)
  passes. The twelfth run holds `trial_out_ready` low for 30 cycles at a
  time, so that a trial finishes behind a half-sent result.
- Sign-off's function checks on the frozen RTL: design, bench, coverage and
  mutants. CI runs them, with lock.
- The flow from synthesis to GDS as the project's own stages (flow/):
  floorplan, power grid, scan-flop swap, gate clones, eight scan chains of
  1,237 and 1,238 flops stitched by placement, the clock tree with SRAM pins
  aimed ahead of the registers, global routing without overflow,
  detailed routing bounded at three passes, fill, SPEF and GDS.
- A whole sign-off run on the routed GDS in func and shift at SS, TT and FF
  (signoff-1). Lock, function, logic, placement, macros, grid, power,
  corners, parasitics, clocks, sdc, constrained and exceptions pass.
- The project's own checks on route-4, each seen to fail on a bad input:
  insertion delay and skew at SS and FF (`make check-clock`), SLVT share
  (`make check-cells`), the scan shift simulation on the routed netlist
  (`make scan-shift`: eight chains, 9,902 flops, 475 s in Icarus), and the
  floorplan and scan check. `make signoff` runs the flow, the command and
  all of these. It has not been run end to end from a clean checkout. In
  the closure pass the flow took under an hour to global routing and 3 h
  47 min for three bounded detailed-route passes at 12 threads (stage times
  in runs/closure.rst); the passes ran the same make targets stage by stage
  in one build folder.

Open:

- Routing: route-4 left 3,727 router violations after three passes, which
  give signoff-1's drc markers and 120 lvs shorts. A third of them sat
  beside the M2 to M5 via stacks of the 2.16 um M5 stripes
  (doc/images/route4_violations.png, `make drc-map`). The closure pass
  thinned the stripes to 4.32 um and padded the scan flops and gates.
  route-5's three passes left 22,380, 3,357 and 2,169 violations (162
  shorts), against 27,103, 4,982 and 3,727 (252 shorts). M2 now holds more than half, and a quarter of the M1
  and M2 faults sit on AO221, AO33 and OA33 cells, 1% of the design
  (doc/images/route5_violations.png). Those masters go on the dont-use list
  next; an unbounded route is worth starting only under about 5,000 after
  the first pass.
- Setup: the read-select path of signoff-1 (-101.1 ps) is fixed in the RTL;
  on route-5's global routes setup reads -43.6 ps (6.8 ns TNS), now in the
  lane's and the end-of-block sequencer's cost arithmetic. The flow repairs
  setup only up to the tree; a setup repair at SS alone on global routes
  (trial grt-setup: -43.6 to -23.0 ps in 25 minutes) and the timing ECO on the routed database are the next steps.
- Hold and slew: route-4's 1,760 hold buffers came from FF, 829 of them on
  SRAM inputs whose clock came after the launching flops. Aiming the SRAM
  pins 100 ps ahead cut route-5's hold buffers to 964, but breaks the 80 ps
  skew target over every sink (105.7 ps at SS on cts-9, estimated): the SRAM
  lead must stay within the skew target and hold at FF. The slew misses were
  six x1-driven nets of 71 to 122 um; repair now keeps a 20% slew margin.
  The 136 drivers without parasitics in signoff-1's SPEF are unused SRAM
  read data outputs with no load.
- Idle power: 25.9% of full load on route-4's netlist with its SPEF, 3.71 of
  the 5.17 mW idle in the tree above the 507 gates and clones (design review
  C1). Trial cts-x5 built the structure that C1 asks for (134 gates on an
  own trunk, padding below the gates, scripts in runs/trials/cts_x5): 20.2%
  without parasitics, because the load fell with the idle power. The 649
  ungated flops take 0.86 mW of its 2.8 mW idle, so they must be gated in
  the RTL as well.
- Clone groups can span up to 145 um (design review C2), and the scan shift
  simulation has no cell delays (C4).
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- Surviving mutants in the sign-off's draw. Two are equivalent: the reset of
  the context unit's held index (written before it is ever read) and bit 16
  of the quantizer's partial sum (only bits 19 and up reach the rounded
  level). Three change no port: the misc SRAM's chip enable held high, the
  back pipeline's clock gate enable held open, and a stall term that adds a
  few cycles of latency under back-pressure. The sign-off does not allow a
  bench to look inside the design, so these have no better test, and only a
  power figure could show the first two.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out.
- CI took 42 minutes in its last landing, against the 20 minutes aimed at,
  most of it in synthesis and placement.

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
| `make floorplan`, `make place` | the floorplan, and placement with gate clones and scan chains |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing, the timing ECO on the routed database (setup at SS, then hold at SS and FF), fill with final views and SPEF, and the GDS. The routed database is finished as it is unless `ECO=1` is given, which puts the ECO in between |
| `make drc-map` | the detailed router's violations (DRC_REPORT, the last pass by default) drawn over the placement, with counts by what they touch |
| `make check-floorplan`, `make check-place` | the floorplan, scan-chain and placed-database checks |
| `make check-clock`, `make check-cells` | insertion delay and skew at SS and FF, and the SLVT share, on the final database |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle-against-load power check on the final netlist |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | lock, design, bench, coverage and mutants in sign-off, the flow to placement with its checks, the early sign-off and the floorplan check |
| `make signoff` | the flow to GDS, the whole sign-off run and every check above that it does not make |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
