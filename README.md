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

![Placed rdoq (run place-7): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_place.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis), about
75,000 standard cells and six SRAM macros on a 207.36 x 129.6 um die. The
figures below come from the runs named in runs/runs.rst (runs/full_pass.rst
for this pass), all at 12 threads on the RTL of commit 0399715: synthesis
synth-7, placement place-7, clock tree cts-8 and global routing route-3,
made by the stages of commit cdf55b6, and the sign-off run signoff-grt3.

## RTL freeze

The RTL is frozen at commit 0399715. The die is 207.36 x 129.6 um, 26,874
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
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +19.4 ps at placement (place-7); -2.4 ps after the tree, placement parasitics (cts-8); -65.3 ps on global routes (route-3) | open |
| hold at SS and FF | slack >= 0 | +10.2 ps at SS after the tree (cts-8); -2.5 ps at SS and FF on global routes after 1,502 hold buffers (route-3) | open |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, on the RTL; 0.913 also on the netlist of cts-8) | met |
| SLVT share of cells | <= 28% | 24.2% at placement (place-7) | met at placement |
| clock insertion delay | <= 350 ps | 261 to 313 ps at registers, 284 to 313 ps at SRAM pins, SS, placement parasitics (cts-8) | met before routing |
| clock skew | <= 80 ps | 52 ps over every register and SRAM pin, same run | met before routing |
| idle standard-cell power against full load | <= 15% | 25.3% on the netlist of cts-8 with its tree, TT, no parasitics | missed |
| starting utilization | 54% | 53.7% at the floorplan, 59.7% after placement repair, 62.2% after hold repair on global routes | met |
| static IR drop | <= 3% a rail | not run | open |
| cells (planned 54,000, limit 108,000) | | 72,048 synthesized, 75,337 placed | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Routing and sign-off so far

Global routing (route-3) had no overflow, with 0.5 of M2 and 0.4 of M3 held
back. Detailed routing from it ran 62 minutes for its first pass (27,103
violations, most on M2 and M3) and 86 for its second (4,982), and was still
in its third pass when this commit was made, so no routed database, GDS or
whole sign-off run exists yet (runs/full_pass.rst). The sign-off checks that
need no detailed routes passed on route-3's global-route database, finished
with fill and final views (run signoff-grt3, `signoff run signoff/rdoq.toml
--only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid -D
pnr=build/grt3`):

| check | result |
| --- | --- |
| gatesim | all eleven bench runs pass on that netlist |
| equiv | equivalent to the RTL with `scan_en` at 0 (`scan_out` not compared) |
| rtl | the netlist matches the RTL with `scan_en` at 0; 26 of 30,456 compare points rest on 20,000 random cycles, not a proof |
| size, structure, crossings | pass |
| placement, macros, grid | pass |

The layout, timing, power and deck checks wait for the routed database and
stand in signoff/pending.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst) and the
  design review (doc/design_review.rst), with the cases found against the
  clock gate clones (C1 to C4).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane, frozen at commit 0399715.
- The self-checking testbench (tb/): all eleven runs pass on the RTL, and the
  four-state check in Icarus (`make xcheck`) passes.
- Sign-off's function checks on the frozen RTL: design, bench, coverage
  (99.5% of lines, 98.5% of branches) and mutants (90% caught, 85% in
  control logic), at three threads in 7 minutes. CI runs all of them, with
  lock.
- Synthesis, floorplan, power grid, scan-flop swap, gate clones, scan
  stitching and placement as the project's own stages (flow/). Eight chains
  of 1,237 and 1,238 flops. The early sign-off, the placed-database check
  and the floorplan and scan check, which traces every chain, pass on
  place-7.
- The clock tree stage: a root buffer at the clock pin, gates cloned to the
  leaves, SRAM clock pins on buffers of their own aimed 30 ps ahead of the
  registers (runs/clock_tree.rst, runs/full_pass.rst).
- Global routing with adjustments by layer, without overflow (route-3).
- The project's own checks, each seen to fail on a bad input: insertion
  delay and skew (`make check-clock`), SLVT share (`make check-cells`), scan
  shift simulation (`make scan-shift`, passing on the netlist of cts-8 with
  its tree and hold buffers: eight chains, 9,902 flops, 370 s in Icarus), idle power (`make idle-power`, now on
  a netlist with the clock tree), and the floorplan and scan check.

Open:

- Detailed routing, and with it the timing ECO, GDS and the whole sign-off
  run in both modes. Two passes of detailed routing take two and a half
  hours at 12 threads, and the router ends only when clean. The next run
  bounds the passes or lowers the cell density (62.2% after hold repair).
- Idle power: 25.3% on the netlist of cts-8 (design review C1). The 507
  gates and clones hang from 154 leaf buffers, so 2.9 mW of the 4.5 mW idle
  is in the tree above them. Gates left whole where their enables allow
  (cts-x4) brought it to 22.8% but spread the registers over 100 ps. The fix
  is a tree of our own: whole gates at the root on a short trunk, with their
  branches balanced against the free ones.
- Clock spread on global routes: the worst setup paths all run from
  registers clocked at 303 to 328 ps into ones clocked at 249 to 274 ps
  (route-3), so setup misses by 65 ps before the ECO.
- Clone groups can span up to 145 um (design review C2), and the scan shift
  simulation has no cell delays (C4).
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- Surviving mutants with no better test yet: bit 16 of the quantizer's
  partial sum (equivalent, since only bits 18 and up reach the rounded level,
  but the proof did not finish), the misc SRAM's chip enable held high
  (extra reads that no register takes), a coefficient magnitude bit in the
  trial buffer (stored as the requirements ask, but never read back), and
  three in control logic: a stall term of the back pipeline, the
  result-buffer release, and a clock-gate enable.
- The resizer stops with a vector index out of range in a second setup pass
  after the clock tree (runs/clock_tree.rst), so that pass is left out.
- CI took 39 minutes in its last landing, against the 20 minutes aimed at,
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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, global routing with its repairs, detailed routing, the timing ECO on the routed database (setup at SS, then hold at SS and FF), fill with final views and SPEF, and the GDS (`ECO=0` finishes the routed database without the ECO) |
| `make check-floorplan`, `make check-place` | the floorplan, scan-chain and placed-database checks |
| `make check-clock`, `make check-cells` | insertion delay and skew at SS and FF, and the SLVT share, on the final database |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle-against-load power check on the final netlist |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | lock, design, bench, coverage and mutants in sign-off, the flow to placement with its checks, the early sign-off and the floorplan check |
| `make signoff` | the flow to GDS, the whole sign-off run and every check above that it does not make |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
