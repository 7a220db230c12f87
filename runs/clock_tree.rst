Clock tree with gate clones
===========================

cts-1 showed that gates clocked near the root cost their enables the depth of
the tree below them. These runs changed the structure of the tree. All of
them start from a placed database and read placement parasitics, with clock
wires estimated on M5. Latencies are late arrivals of the rising edge at SS,
from a script that reads the arrival at every register and SRAM clock pin.

What changed, run by run:

- cts-3: each of the 91 gates is split into clones that share its enable and
  drive at most 20 registers each (flow/clone_gates.tcl, 402 clones), so the
  gates stand at the leaves. No repair ran. Registers came to 285 to 339 ps
  and gates to 245 to 276 ps, but the enable nets, unbuffered, drove up to 85
  clones (-891 ps).
- cts-4: the enables repaired before the tree, and the stage's own repair
  after it. Setup came to -0.1 ps and hold to +9.5 ps, with 6,854 hold
  buffers. The SRAM pins, each on a buffer fed from the net above its
  wrapper's leaf buffer, still came at 350 to 368 ps.
- Trial x1: the tree builder put its first buffer 24 um into the die, and the
  port's driver took 113 ps to reach its output. A root buffer beside the pin
  brought the registers to 250 to 292 ps, 35 ps earlier.
- Trial x2: building no tree below the clones (``-clk_nets`` with the root
  net only) spread the registers over 245 to 341 ps, so the clones keep their
  small trees.
- Trial x3: each SRAM buffer fed from the ungated tree net whose arrival,
  plus the buffer and the wire, comes nearest the mean register arrival. The
  SRAM pins came to 295 to 307 ps against registers at 250 to 298 ps.
- cts-5: x1 and x3 with repair. 5,504 hold buffers, of which 3,818 end at a
  scan input: the chains still ran by location alone, so most links joined
  two clusters of the tree.

From there the chains follow the clone groups (flow/scan_stitch.tcl), and the
clones and chains are made right after global placement, so that placement
repair buffers the enables.

- place-5 and cts-6: the first placement with clones. Hold buffers fell from
  5,504 to 1,932, of which 328 end at a scan input. The chains came out
  1,222 to 1,252 flops long, since a band took whole clone groups.
- place-6: a group that straddles two bands is split, so the chains are
  1,237 and 1,238 flops. Setup +15.5 ps at placement.
- Trials on the place-5 database without repair: with the tree builder's
  macro insertion delay off (``-no_insertion_delay``) it adds no delay
  buffers, but the free registers then come 60 ps before the gated ones (209
  to 330 ps). The default keeps 66 delay buffers and 271 to 327 ps.
- cts-7 on place-6. The SRAM clock buffers first took tree nets up to 240 um
  away, and a linear wire term underestimated one pin by 34 ps (design review
  C3). With a 40 um limit only leaf nets were left near the trial buffers,
  estimated at 351 to 367 ps. The buffer now stands halfway to a tree net
  within 100 um, with an Elmore wire term: SRAM pins 304 to 334 ps, registers
  271 to 327 ps, 478 hold buffers at SS.

The resizer stopped three times with a vector index out of range, twice in
SizeUpMove: in a second setup pass with a 20 ps margin and five repairs a
pass (once with SS and FF loaded, once with SS alone), and once in the first
pass in the session that had built the tree and edited its nets. The tree
and the repair now run in separate sessions, and the second pass is left
out, so cts-7 ends at -26.5 ps after one pass. The lane's lambda multiply
and rate paths are the worst: the tree leaves up to 64 ps between a launch
and a capture register there, 66 of its buffers being the tree builder's
delay buffers. What remains goes to the ECO stage on the routed database.

.. list-table::
   :header-rows: 1

   * - run
     - registers (ps)
     - SRAM pins (ps)
     - setup after repair (ps)
     - hold buffers
   * - cts-1
     - 303 to 415
     - up to 507
     - -109.9, no repair
     -
   * - cts-3
     - 285 to 339
     - 355 to 410
     - -891.1, no repair
     -
   * - cts-4
     - 284 to 335
     - 350 to 368
     - -0.1
     - 6,854
   * - cts-5
     - 253 to 292
     - 226 to 320
     - -1.6
     - 5,504
   * - cts-6
     - 271 to 333
     - 292 to 334
     - -22.2
     - 1,932
   * - cts-7
     - 271 to 327
     - 304 to 334
     - -26.5
     - 478 (SS only)
