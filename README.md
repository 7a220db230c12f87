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

![Routed and filled rdoq (route-20, from make signoff on a clean checkout of commit 4da41a9): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_final.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis),
about 72,000 standard cells after synthesis and six SRAM macros on a
207.36 x 129.6 um die. The database is route-20, which `make signoff`
built from a clean checkout (RTL of commit d410521, flow of commit
4da41a9); the sign-off run signoff-16 and every project check ran on it in
the same checkout (see Sign-off).

**It is not signed off.** signoff-16 reads SIGNOFF OPEN: every check passes
except routing, where two rule violations between gated clock nets and the
supply rails stand in signoff/pending, and every project check passes. One
requirement is also missed: the commit-to-cost loop takes 10 cycles against
8 (see Targets), listed in signoff/pending too. The figures below are that
run's unless a row says otherwise, and runs/clean_signoff.rst records it.

## RTL

The RTL was frozen at commit 0399715. Four later changes each have the
report that caused them in their commit message and in runs/closure.rst:
b719021 (the register file's read select from a registered copy of the
pending test), 04c1815 (23 clock gates for the registers on the free clock),
f8269af (rates and levels picked after the J registers, one lambda copy for
each rate) and d410521 (the J costs and choice in a module of their own, so
that synthesis maps them for their own delay). After the first three all
twelve bench runs traced the same port values cycle for cycle. For d410521
the twelve runs pass and the report run keeps its cycle count (10,819), but
the port traces were not compared.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +2.9 ps in func (-31.3 ps before the ECO on its extraction, -30.9 ps on global routes after 810 flavour swaps); shift +1.505 ns | met |
| hold at SS, TT and FF | slack >= 0 | +5.2 ps at FF, +12.5 ps at TT, +19.6 ps at SS | met |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`; every bench run also passes on the final netlist, gatesim) | met |
| commit-to-cost loop, last replayed symbol to first cost with adapted CDFs | <= 8 cycles | 10 cycles (bench runs `test=commit`, seeds 7 and 8, with a probe bound into the RTL; runs/clean_signoff.rst) | missed |
| CDF reload | <= 48 cycles | an assertion in `rdoq_cdf_store` holds every reload under 48 cycles in every bench run | met |
| SLVT share of cells | <= 28% | 26.44% of 76,130 cells (`make check-cells`) | met |
| clock insertion delay | <= 350 ps | 314.5 ps at SS, 214.4 ps at FF, latest register from the clk pin (`make check-clock`) | met |
| clock skew | <= 80 ps | 65.0 ps at SS (249.5 to 314.5 ps, SRAM pins included) and 42.4 ps at FF (`make check-clock`) | met |
| clock pin slew at TT | <= 60 ps | 41.7 ps, no pin of 9,997 over | met |
| slew at SS, TT and FF | <= 320 ps | 313.6 ps at most, at FF | met |
| idle standard-cell power against full load | <= 15% | 12.8% on the final netlist with its SPEF, TT: idle 1.891 mW against load 14.830 mW, of which the tree 1.313 mW idle (`make idle-power`) | met |
| starting utilization | 54% | 54.08% at the floorplan of the outline set at RTL freeze (60.4% of the core in the final database) | met to the target's whole percent |
| static IR drop | <= 3% a rail | 1.03% (7.2 mV, VSS) at the workload's 59.8 mW | met |
| Liberty against the extracted macro | within 10 ps | a max and an early model at each corner; every arc and the clock latency of both against the macro at its corner, the max model's outputs against the latest path and the early model's against the earliest: largest difference 0.8 ps (`make check-liberty`) | met |
| routing rules (sign-off) | no violation | 2 (an end-of-line keep-out on M3 and a spacing on M4, each between a gated clock net and a supply rail) | open |
| cells (planned 72,000, limit 108,000) | | 72,050 synthesized (sign-off's count), 76,130 in the final database without taps and fill (`make check-cells`) | within the limit |
| outline | at most 26,874 um2, height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um, 26,874 um2 | met |

The planned size was first estimated at 54,000 cells, before any synthesis;
one lane, the smallest design that meets the throughput, gives about 72,000.
Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off

`make signoff NUM_CORES=14` ran on one clean checkout in three calls,
because the first two stopped:

1. At commit 4da41a9 the chain ran from synthesis to GDS in 1 h 38 min
   (synthesis 3 minutes, floorplan and placement 14, tree 6, global routing
   11, detailed routing 59, the ECO 4, finishing and GDS 1). The seven-pass
   detailed route ended with 9 markers, and the sign-off run signoff-15
   (12 minutes) failed on routing alone, with 27 passed. We stopped the
   chain there.
2. At commit 55335a8, which put the route-fix stage in the chain, that
   stage took the route from 9 markers to 917 and then stopped on a router
   error (DRT-1231). Commit 826612a takes it out again.
3. At commit 826612a every stage to the GDS kept its content stamp, so the
   call ran the sign-off command and the project checks on the database of
   the first call (2,111 s in all). Every check passed but the hand-off
   step, which stopped at once on a missing make rule for the models'
   constraints. Commit 9c2b12a restores the rule, and `make handoff
   NUM_CORES=14` then ran alone in the same checkout (713 s).

signoff-16, the sign-off run of the third call (`make signoff-run`, sign-off
version 1.6d, with the two rows of signoff/pending), judged the routed,
filled GDS of route-20 in the func and shift modes at SS, TT and FF:

    SIGNOFF OPEN rdoq (not signed off): 27 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout without the locked limits
beside it.

| check | result |
| --- | --- |
| design, bench, coverage, mutants | pass: twelve bench runs, 99.5% of lines and 98.5% of branches, 28 of 30 mutants caught (1 proved equivalent, 1 set aside) and 19 of 20 in control logic |
| gatesim, equiv, rtl, crossings, size, structure | pass (equiv with `scan_en` at 0, `scan_out` not compared; rtl: 169 of 169 outputs proved equal to the RTL, 10,034 of 10,070 registers' next states proved and no difference in 64 random runs) |
| placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, record | pass |
| slack | pass: setup +2.9 ps in func at SS (`u_adapt.update_slot[0]` to `u_adapt.write_word[56]`), hold +5.2 ps at FF (`u_eob_seq.res_cost[4]` to `kept_cost[4]`); shift mode met |
| electrical | pass: slew 313.6 ps at most (FF), no pin over 320 ps at any corner |
| goals | pass: 0.913 trial coefficients a cycle a lane, die 26,874 um2 |
| routing | open: 0 shorts, 0 of 76,896 signal nets open, but 2 rule violations (M3 end-of-line keep-out between VDD and `clknet_0_u_trial.u_context.u_window_gate.gated_clk`, M4 spacing between VSS and `clknet_0_u_regfile.g_range_word[11].u_gate.gated_clk`) |
| drc | pass: the deck's 258 rules ran; the GDS holds every wire and cell of the database |
| lvs | pass: no short, no open, every port labelled (ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins) |
| clocks | pass: clock pin slew 41.7 ps at TT, no pin over 60 ps; port registers within 15.0 ps of the mean clock arrival at SS |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  design review (doc/design_review.rst) and the integration notes
  (doc/integration.rst). The interface and the integration notes give
  route-20's figures.
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, and the self-checking testbench (tb/):
  twelve runs pass on the RTL and on the final netlist (gatesim), and the
  four-state check in Icarus (`make xcheck`) passes. The report run holds
  its cycle count under a fixed stall pattern (10,819 cycles), which
  catches the back pipeline's stall mutant.
- Every sign-off check but routing on route-20 (signoff-16): setup at SS in
  both modes, hold at SS, TT and FF, slew, clock pin slew, drc, lvs, IR
  drop, power and the outline. CI runs the function checks (lock, design,
  bench, coverage, mutants) on every landing.
- The project checks on route-20, in the third `make signoff` call (the
  hand-off step again alone, after its make rule was restored): floorplan
  and scan (54.08%), placed database, clock insertion and skew,
  cell mix, scan shift (8 chains, 9,997 flops), idle power, the hand-off
  views with the Liberty and stacking checks, two stacked copies across the
  seam (74 paths, +216.2 ps of setup at SS and +99.3 ps of hold at FF at
  worst) and the four-state check.
- The timing ECO (`make eco`): Vt swaps in place, with every wire kept. On
  route-20 it made 79 setup swaps, one faster register, two slower capture
  clock buffers, one faster slew driver with 70 slower loads, and one hold
  swap. It fails on a change that is not a flavour swap at the same place
  onto a master of the same outline, pins and obstructions, and on any net
  whose wire path differs from the routed database's.
- The hand-off views (`make handoff`): LEF, a max and an early Liberty model
  at each of SS, TT and FF, netlists, SPEF, SDC of each mode and a manifest.
  The early models hold the earliest clock-to-output arrival, which the
  max models cannot hold as well, because OpenSTA keeps one arc set for a
  pin pair. The Liberty check compares every arc of both models with the
  extracted macro (largest difference 0.8 ps, 10 ps allowed). It fails when
  an early arc is moved by 20 ps (`LIB_MUTATE`, 1 item, +19.6 ps) and when
  the max models stand in for the early ones, as in views of the earlier
  kind (1,062 items, up to +207.6 ps at SS on `level_out_valid`).

Open:

- Routing: the two rule violations above. The seven-pass detailed route
  left 9 markers that its last two passes did not clear, and the route-fix
  stage (`ROUTE_FIX=1`) made them worse and stopped on a router error.
  Route-19, routed earlier from the same netlist and flow, ended with none;
  its database was lost with the machine that built it.
- The commit-to-cost loop takes 10 cycles against the 8 required. The
  adaptation's read, update and write take three cycles, and the held
  word's register file read follows the write. Eight cycles would need the
  update's result forwarded past the register file into the cost stages.
- Starting utilization is 54.08% on the outline set at RTL freeze, where
  the netlist of the frozen RTL gave 53.69%. The RTL changes since added
  cells; the floorplan check allows the target's whole percent.
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- The trial buffer writes 128-bit words of which nothing reads 68 bits, so
  synthesis removed their read registers and the SRAM outputs of those bits
  drive no load. `make check-clock` counts 136 drivers without parasitics on
  route-20, none on the clock; they were traced to those outputs on
  route-14 and not traced again. No path times through them, but the write
  power of those bits is spent for nothing.
- Surviving mutants in signoff-16's draw: bit 16 of the quantizer's partial
  sum, of which only bits 19 and up reach the rounded level (equivalent by
  a reading of the RTL, not proved); the misc SRAM's chip enable held high,
  which changes no port; and the back pipeline gate's enable held open
  (`c_valid` stuck at 1), which changes power but no port. The sign-off
  lets no bench look inside the design, so only a power figure could show
  the last two.
- The margins are thin: setup +2.9 ps and hold +5.2 ps. Each back-gate
  clone's first tree buffer is a BUFx8 driving up to 16 buffers, and
  registers on one clone clock up to about 59 ps after those on another
  (route-19's global routes; not measured again on route-20).
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out; its
  buffering on global routes stopped the incremental router in run-6, so
  only flavour swaps are made there.
- CI ends at global placement and runs close to its 20-minute aim:
  `.ci/run` from a clean clone of commit 27fd18d with an empty HOME passed
  6 of 6 steps in 15.7 minutes at its default of 8 cores (synthesis 3.8
  minutes, floorplan and global placement 10.6, the function checks beside
  them 6.1). The commits
  after it change only the README and the integration notes.
- DRC across the seam between stacked copies is not checked, and the
  north-edge supply rail reaches 23 nm past the die in the GDS.

## Release

Release 1.6 is route-20 after its ECO, with the views that `make handoff`
built from it at commit 9c2b12a, and this commit's documents. It is not signed off: signoff-16 reads SIGNOFF OPEN on routing.

| part | what |
| --- | --- |
| RTL | commit d410521 |
| flow | commit 4da41a9 from synthesis to the GDS at 14 threads (the later commits change no input of a stage to the GDS) |
| database | route-20 after the ECO: 79 Vt swaps for setup, 1 faster register, 2 slower capture clock buffers, 1 faster slew driver and 70 slower loads, 1 hold swap; every wire as routed |
| views | `make handoff` at commit 9c2b12a; the manifest names each view, its target, the database files' checksums and the commit |
| sign-off | signoff-16: SIGNOFF OPEN, 27 passed, open: routing |

Earlier releases and their records stay in runs/.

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
| `make cts`, `make grt`, `make route`, `make route-fix`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing (seven passes; `ROUTE_PASSES` sets another bound), with `ROUTE_FIX=1` rerouting of the nets that the router's last report names (a clean route passes through), the timing ECO on the routed database (Vt swaps in place, with every wire kept; `ECO=0` leaves it out), fill with final views and SPEF, and the GDS |
| `make drc-map` | the detailed router's violations (DRC_REPORT, the last pass by default) drawn over the placement, with counts by what they touch |
| `make check-floorplan`, `make check-place` | the floorplan, scan-chain and placed-database checks, on the placement or (`CHECK_STAGE=gpl`) the global placement |
| `make check-clock`, `make check-cells` | insertion delay and skew at SS and FF, and the SLVT share, on the final database |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle-against-load power check on the final netlist |
| `make early` | `signoff run --early` on the placed database, or on the global placement with `CHECK_STAGE=gpl` |
| `make ci` | synthesis, then lock, design, bench, coverage and mutants in sign-off beside the flow to global placement, and on that placement the early sign-off, the placed-database check and the floorplan check |
| `make handoff` | the hand-off views from the finished database (`PNR_DIR` may name another build) into build/handoff, with `make check-liberty` and `make check-stack`; each view also has its own target (`handoff-lef`, `handoff-lib`, `handoff-netlist`, `handoff-spef`, `handoff-sdc`, `handoff-gds`, `handoff-manifest`) |
| `make check-array` | two stacked copies of the finished database timed flat across their seam (setup at SS, hold at FF) |
| `make signoff` | the flow to GDS, the whole sign-off run, and every project check: floorplan, placed database, clock, cell mix, scan shift, idle power, hand-off views with the Liberty and stacking checks, the seam and the four-state check |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
