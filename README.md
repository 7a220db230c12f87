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

![Placed rdoq (run place-6): SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_place.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis), about
75,000 standard cells and six SRAM macros on a 207.36 x 129.6 um die. The
figures below come from the runs named in runs/runs.rst, on the RTL of commit
66818ab (later commits change tests, flow and documents only): synthesis
synth-6 and placement place-6 at 8 threads, clock tree cts-7 at 8 threads,
routing route-1 at 12 threads. The synthesis, placement, tree and routing
stages that made them are those of commit ec24799.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +15.5 ps at placement with ideal clocks (place-6); -26.5 ps after the tree and one repair pass, placement parasitics (cts-7) | open |
| hold at SS and FF | slack >= 0 | +9.9 ps at SS after the tree's repair (cts-7) | open at sign-off |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, on the RTL) | met on the RTL |
| SLVT share of cells | <= 28% | 23.7% at placement (place-6) | met at placement |
| clock insertion delay | <= 350 ps | 271 to 327 ps at registers, 304 to 334 ps at SRAM pins, SS, placement parasitics (cts-7) | met before routing |
| clock skew | <= 80 ps | 63 ps over every register and SRAM pin (cts-7) | met before routing |
| idle standard-cell power against full load | <= 15% | 17.3% on the placed netlist without a clock tree (ideal clock, no parasitics); on the netlist with the tree Verilator 5.046 stops with an internal fault, so it is not measured | missed |
| starting utilization | 54% | 53.7% at the floorplan (whole strap pitches), 59.6% after placement repair | met |
| static IR drop | <= 3% a rail | not run | open |
| cells (planned 54,000, limit 108,000) | | 72,046 synthesized, 75,209 placed | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## Sign-off so far

The sign-off command ran on the globally routed database of route-1,
finished with fill and final views but without detailed routes (run
signoff-grt: `signoff run signoff/rdoq.toml --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid -D
pnr=build/grt`). On that netlist, with its clock tree, gate clones, scan
chains and hold buffers, every item of these checks passed except the
pending rows, which it reported as stale:

| check | result |
| --- | --- |
| gatesim | all eleven bench runs pass on the final netlist |
| equiv | equivalent to the RTL with `scan_en` at 0 (`scan_out` not compared) |
| size, structure, crossings | pass |
| placement, macros, grid | pass |
| rtl | the netlist matches the RTL with `scan_en` at 0; 29 of 30,456 compare points rest on 20,000 random cycles, not a proof |

The layout, timing, power and deck checks have not run on a routed
database.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst) and the
  design review (doc/design_review.rst), with the cases found against the
  clock gate clones (C1 to C4).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane.
- The self-checking testbench (tb/): all eleven runs pass on the RTL, and the
  four-state check in Icarus (`make xcheck`) passes.
- Sign-off's function checks on the RTL: lock, design, bench, coverage
  (99.5% of lines, 98.5% of branches) and mutants (26 of 30 caught over all
  modules, 17 of 20 in control logic). CI runs all of them.
- Synthesis, floorplan, power grid, scan-flop swap, gate clones, scan
  stitching and placement as the project's own stages (flow/). Eight chains
  of 1,237 and 1,238 flops. The early sign-off passes on the placed database
  (place-6), and so do the placed-database check and the floorplan and scan
  check, which traces every chain.
- The clock tree stage: a root buffer at the clock pin, gates cloned to the
  leaves, SRAM clock pins on buffers of their own (runs/clock_tree.rst).
- The project's own checks, each seen to fail on a bad input: insertion
  delay and skew (`make check-clock`), SLVT share (`make check-cells`), scan
  shift simulation (`make scan-shift`, passing on the netlist of cts-7 with
  its clock tree and hold buffers: eight chains, 9,902 flops, 425 s in
  Icarus), idle power (`make idle-power`), and the floorplan and scan check.

Open:

- Detailed routing. The first routing run (route-1, runs/route_first.rst)
  left 33,955 violations after its first pass, two thirds on M2 and M3, and
  was stopped in the second. A repeat meant to stop after the first pass
  (route-2) also went on into the second and was stopped. The next run sets
  higher global-route adjustments on M2 and M3. The timing ECO, GDS and the whole sign-off run
  wait on it, so every check that needs a routed database stands in
  signoff/pending.
- Idle power. The gate clones put nearly the whole clock tree above the
  gates, so with no valid input the tree and the 1,017 ungated flops toggle.
  Without a tree the ratio is already 17.3%, and the design review (C1)
  estimates 22 to 30% with it. The fix needs RTL: enables registered a cycle
  early, so that the gates can stand near the root again without losing
  their enable paths, and the SRAM wrappers' address and data registers
  (about 550 of the ungated flops) gated by the request. RTL freeze is
  therefore not declared yet.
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
- CI took 32 minutes on eight threads in a clean clone (place-4), against
  the 20 minutes aimed at, most of it in synthesis and placement.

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
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock tree and its repair, routing, the timing ECO on the routed database, fill with final views and SPEF, and the GDS |
| `make check-floorplan`, `make check-place` | the floorplan, scan-chain and placed-database checks |
| `make check-clock`, `make check-cells` | insertion delay and skew at SS and FF, and the SLVT share, on the final database |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle-against-load power check on the final netlist |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | lock, design, bench, coverage and mutants in sign-off, the flow to placement with its checks, the early sign-off and the floorplan check |
| `make signoff` | the flow to GDS, the whole sign-off run and every check above that it does not make |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
