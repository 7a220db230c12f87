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

![Placed rdoq: SRAM columns along the north edge, cells coloured LVT green, RVT blue, SLVT red](doc/images/rdoq_place.png)

The design has one lane (`LANES = 1`, chosen from the first synthesis), about
71,000 standard cells and six SRAM macros on a 207.36 x 129.6 um die. The
flow ends at placement so far. The figures below come from the runs named in
runs/runs.rst: the RTL of commit 083d5dc through the flow of commit 252184f
(run place-3). Later commits only remove an unused package and an
unconnected port, which synthesis had already dropped, and touch tests and
documents.

## Targets

| target | limit | measured | state |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +20.8 ps, TNS 0, at placement with ideal clocks (place-3, 6 threads); +5.4 ps in the CI run (place-4, 8 threads) | met at placement, open at sign-off |
| hold at SS and FF | slack >= 0 | -98.6 ps at SS on the first tree, before hold repair (cts-1) | open |
| throughput, trial coefficients a cycle a lane | >= 0.745 | 0.913 (bench run `test=workload`, on the RTL) | met on the RTL |
| SLVT share of cells | <= 28% | 23.8% at placement (place-3) | met at placement |
| clock insertion delay | <= 350 ps | 303 to 415 ps at registers, 507 ps at SRAM pins, first tree before repair (cts-1) | open |
| clock skew | <= 80 ps | 204 ps (cts-1) | open |
| idle standard-cell power against full load | <= 15% | not run | open |
| starting utilization | 54% | 53.5% at the floorplan (whole strap pitches), 58.6% after placement repair | met |
| static IR drop | <= 3% a rail | not run | open |
| cells (planned 54,000, limit 108,000) | | 71,353 synthesized, 73,068 placed | within the limit |
| outline | height whole 10.8 um pitches, width 1.6 times | 129.6 um = 12 pitches, 207.36 um | met |

Timing is flat: the macro is one level, so sign-off's timing of it is flat
timing.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst) and the
  design review (doc/design_review.rst).
- The bit-exact reference model (model/) and its self-checks.
- The full RTL (rtl/) at one lane.
- The self-checking testbench (tb/): all eleven runs pass on the RTL, and the
  four-state check in Icarus (scripts/xcheck.sh) passes.
- Sign-off's function checks on the RTL: lock, design, bench, coverage
  (99.5% of lines, 98.5% of branches) and mutants (26 of 30 caught over all
  modules, 17 of 20 in control logic). CI runs all of them.
- Synthesis, floorplan, power grid, scan-flop swap and placement as the
  project's own stages (flow/), with setup met at placement. The early
  sign-off (lock, taps, sdc, constrained, exceptions) passes on the placed
  database, and so do the placed-database and floorplan checks in CI.

Open:

- The first clock tree (runs/cts_first.rst) misses the insertion-delay and
  skew targets and leaves setup at -110 ps and hold at -99 ps before repair.
  Routing, hold repair, GDS and the whole sign-off run have not run, so every
  target that needs them is open. signoff/pending lists the checks.
- Scan chains are swapped to scan flops but not stitched, and the scan shift
  simulation is not written.
- The project's own scripts for insertion delay, skew, idle power and IR
  drop are not written.
- The register file has two lane read ports, where the requirements give
  four, because `LANES` is 1 (see the specification, Parameters).
- Surviving mutants with no better test yet: bit 16 of the quantizer's
  partial sum (equivalent, since only bits 18 and up reach the rounded level,
  but the proof did not finish), the misc SRAM's chip enable held high
  (extra reads that no register takes), a coefficient magnitude bit in the
  trial buffer (stored as the requirements ask, but never read back), and
  three in control logic: a stall term of the back pipeline, the
  result-buffer release, and a clock-gate enable.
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
| `make synth` | ORFS synthesis, cells by unit in build/synth/stat.txt |
| `make floorplan`, `make place` | the floorplan and placement stages |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | lock, design, bench, coverage and mutants in sign-off, the flow to placement with its checks, the early sign-off and the floorplan check |
| `make signoff` | the whole sign-off run |

`python3 model/check_model.py` checks the model, and
`python3 tests/gen_cases.py` regenerates the committed case files in
tests/cases.
