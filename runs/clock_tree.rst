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

From there the chains follow the clone groups (flow/scan_stitch.tcl), and a
new placement (place-6) carries the clones and the chains from global
placement on.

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
