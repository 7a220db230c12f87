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

![Routed and filled rdoq (run route-5): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis),
about 72,000 standard cells after synthesis and six SRAM macros on a
207.36 x 129.6 um die. **It is not signed off.** The best routed database is
route-5: the RTL of commit b719021, the flow of commit a7b1683, three bounded
detailed-route passes (2,169 router violations left), finished without the
timing ECO and judged by the whole sign-off run signoff-2. Unless a row says
otherwise, the figures below are signoff-2's, and runs/closure.rst records
the runs behind them. The RTL and flow have moved on since route-5 (below);
no database of the current RTL has been routed yet.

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
  check flagged.

No cycle moved at the ports in either change: all twelve bench runs trace
the same port values cycle for cycle. Sign-off's lock, design, bench,
coverage and mutants checks pass on the current RTL and bench (run
r8.function, 27 of 30 mutants caught and 19 of 20 in control logic). The die
is 207.36 x 129.6 um, 26,874 um2, which the 54% starting utilization gives
on whole 10.8 um strap pitches.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -19.8 ps in func, 67 endpoints, 0.314 ns in all (signoff-2, route-5 without the ECO); shift met, with `scan_en` now timed | missed |
| hold at SS and FF | slack >= 0 | +3.0 ps, both modes (signoff-2) | met |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, signoff-2; every bench run also passes on route-5's netlist) | met |
| SLVT share of cells | <= 28% | 25.7% of 78,955 cells (`make check-cells`, route-4); not measured on route-5 | met on route-4 |
| clock insertion delay | <= 350 ps | 302.1 ps at SS, 206.5 ps at FF, latest sink from the clk pin (route-5's timing models, `make handoff`) | met |
| clock skew | <= 80 ps | 135.4 ps at SS and 88.8 ps at FF from the earliest sink (SRAM pins 100 ps ahead) to the latest, same models; registers alone 60.9 ps at SS on route-4 (`make check-clock`) | missed on route-5 |
| clock pin slew at TT | <= 60 ps | 93.6 ps on 12 registers of one gate clone leaf (signoff-2) | missed |
| idle standard-cell power against full load | <= 15% | 25.8% on route-5's netlist with its SPEF, TT: idle 5.126 mW against load 19.869 mW (`make idle-power`); the current RTL with the own tree reads 14.2% on its tree netlist without parasitics (cts-14, a development figure) | missed |
| starting utilization | 54% | 53.7% at the floorplan, 62% routed | met |
| static IR drop | <= 3% a rail | 1.03% (7.2 mV) at the workload's 64.8 mW (signoff-2) | met |
| cells (planned 72,000, limit 108,000) | | 72,518 synthesized (synth of run-6), 79,411 routed nets on route-5 | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

The planned size was first estimated at 54,000 cells, before any synthesis;
one lane, the smallest design that meets the throughput, gives about 72,000.
Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

signoff-2 (`signoff run signoff/rdoq.toml -D pnr=... -j 5 --record`,
74 minutes) judged route-5's routed, filled GDS in the func and shift modes
at SS, TT and FF, with the RTL and bench of commit b719021:

    SIGNOFF FAIL rdoq (not signed off): 21 passed; failed: rtl, clocks, electrical; open: routing, drc, lvs, slack

| check | result |
| --- | --- |
| lock, design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 27 of 30 mutants caught |
| gatesim, equiv, crossings, size, structure | pass (equiv with `scan_en` at 0, `scan_out` not compared) |
| rtl | fail: `replaying[0]` of the trial buffer differs from start states that reset never reaches, because synthesis tied two constant bits of `replay_last`; the RTL no longer has them (04c1815) |
| placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals | pass |
| routing | 1,688 rule violations, 147 of them shorts; no opens |
| drc | 76 markers in six M4 to V5 rules on 55 of 273 windows, where the router left violations |
| lvs | 97 shorts, no opens |
| slack | setup -19.8 ps in func at SS; hold met |
| clocks | clock pin slew 93.6 ps at TT on 12 registers of one gate clone leaf (limit 60); port skew met |
| electrical | passed; it failed only because the open-items list still named it, and that row is gone |

The misses stand in signoff/pending with their figures.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  design review (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, with the gating change of 04c1815.
- The self-checking testbench (tb/): twelve runs pass on the RTL and on
  route-5's netlist, and the four-state check in Icarus (`make xcheck`)
  passes. The report run holds its cycle count under a fixed stall pattern
  (10,819 cycles), which catches the back pipeline's stall mutant.
- Sign-off's function checks on the current RTL (r8.function). CI runs
  them with lock.
- The shift mode times `scan_en` as a west input into every scan flop and
  gate test enable (1.876 ns of setup slack at SS on route-5). The flow
  mode's multicycle of five assumes the shift clock, which the shift mode
  checks.
- The flow from synthesis to GDS as the project's own stages (flow/), and
  the hand-off views (`make handoff`: LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of each mode, manifest), with the Liberty check
  (every port arc within 10 ps of the routed macro, largest 1.8 ps on
  route-5) and the stacking check, each seen to fail on a bad copy.
- Whole sign-off runs on routed GDS: signoff-1 (route-4) and signoff-2
  (route-5).

Open:

- Routing, drc and lvs: the detailed route is bounded at three passes
  (about four hours at this density), which leaves about 2,000 violations.
  Keeping AO221, AO33, OA33 and AO32x1 out (run-6) took the first pass from
  22,380 to 19,767 violations, mostly M2 end-of-line faults; M3 spacing at
  the supply via stacks did not move. An unbounded route is worth starting
  only under about 5,000 after the first pass. The own tree's lower
  utilization (59.8% against 62.6% after global routing) has not yet been
  tried in the router.
- Setup: -19.8 ps on route-5 needs the timing ECO on a routed database. A
  setup repair at SS on global routes stopped twice with GRT-0228/0229 (an
  edge usage of 65535) and is out of the flow.
- Hold: the kit's delay cells are now used for hold, which cut run-6's hold
  buffers to 1,106 at the 30 ps SRAM lead, against 1,760 on route-4.
- Clock: the tree stage now builds the structure of design review C1
  (whole gates near the root on a trunk of our own, balancing delay below
  the gates, SRAM pins aimed 15 ps ahead of the earliest register,
  runs/clock_own.rst). On the current RTL's placement (cts-14, placement
  estimates) it passes the clock check at SS (320.7 ps insertion, 53.1 ps
  skew) and FF (220.0 ps, 32.3 ps), and with it global routing needs 527
  hold cells instead of 1,029 and 1.4 points less utilization. But its
  53 ps of register spread costs setup: -61.2 ps on its global routes
  (route-8 global), mostly skew between launch and capture. It has not
  reached a detailed route. On route-5 the SRAM pins 100 ps ahead broke the
  skew target, and one spread-out gate clone leaf misses the clock slew
  limit (design review C2); the own tree merges the clones.
- Idle power: 25.8% on route-5. The gating of 04c1815 and the own trunk
  together read 14.2% without parasitics (cts-14), with 1.29 of the
  1.84 mW idle still in the tree above and beside the gates, so a routed
  netlist will read more: the trunk has to get cheaper.
- Release 1.0 is not made (see Release).
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- Surviving mutants: two are equivalent (the reset of the context unit's
  held index, written before it is ever read, and bit 16 of the quantizer's
  partial sum, of which only bits 19 and up reach the rounded level). Two
  change no port: the misc SRAM's chip enable held high and the back
  pipeline's clock gate enable held open. Only a power figure could show
  them, and the sign-off does not let a bench look inside the design.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out.
- `make signoff` has not run end to end from a clean checkout; with three
  detailed-route passes it takes about six hours.
- CI now ends at global placement. `.ci/run` from a clean clone of commit
  c8bbadf passed 6 of 6 steps at 4 cores on a loaded machine in about
  33 minutes (synthesis 478 s, floorplan and global placement 1,082 s,
  early sign-off 428 s, with the function checks alongside in 1,125 s).
  The 20 minutes aimed at are not reached; global placement alone takes
  about 15 minutes.

## Release

Release 1.0 has not been made. It needs a routed database of the current
RTL: `make handoff` then builds the views from it, and 1.0 is released from
that database, signed off or with its misses in signoff/pending. The views
and both of their checks have run on route-5 (`make handoff
PNR_DIR=...`), whose RTL is older than the current one.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing, the timing ECO on the routed database (setup at SS, then hold at SS and FF), fill with final views and SPEF, and the GDS. Detailed routing is bounded at three passes (`ROUTE_PASSES` sets another bound). The routed database is finished as it is unless `ECO=1` is given, which puts the ECO in between |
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
