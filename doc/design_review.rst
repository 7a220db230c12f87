Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second set of cases came later from another reading of the plan.
Each row is a case that was worked through the plan and failed there, with the
fix now in the specification and the bench run that covers it. Bench runs are
named by their plusargs (``test=NAME``). Whether a run passes on the current
design is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A commit is followed at once by the next block on the same contexts.
       Its first words pass the register-file read while the replay still
       adapts, so their rates come from old CDFs. The adaptation had no read
       port either.
     - serious
     - Words behind a commit hold before the register-file read until the
       replay has written its last CDF. The adaptation reads through lane 0's
       ports meanwhile. The loop takes 10 cycles from the last replayed
       symbol against the 8 required, a miss listed in signoff/pending.
     - ``commit``, with an assertion on the loop in the trial pipeline
   * - R2
     - ``level_out_ready`` is low through a 4x4 commit. The next block's
       trial 0 is kept and trial 1 writes the buffer that still holds the
       committed levels, so the entropy coder gets trial 1's levels. The
       report queue had the same gap over two commits.
     - serious
     - A committed buffer stays locked until its ``level_out_last`` word is
       accepted, and a trial that needs it waits. A replay starts only with a
       free report-queue entry.
     - ``commit`` with ``hold_level`` and ``hold_report``
   * - R3
     - Trial t+1's first packed word is ready before the keep decision of
       trial t. A 4x4 trial that wins with its end of block at 16 has
       positions 12 to 15 overwritten.
     - serious
     - Trial t+1's words wait in a four-word packing queue until the keep
       decision, and the decision never waits on that queue.
     - ``commit`` (back-to-back 4x4 trials, the winner coded to its last
       position)
   * - R4
     - The platform's SRAM models OR each write into the old word and start
       unknown, and ``fakeram7_128x64`` has no model, so loads and rewritten
       levels read back wrong.
     - serious
     - Overwrite models of our own for the three macro types, named as the
       macros' models in the sign-off configuration.
     - every run; ``tile`` reloads and dumps rewritten words
   * - R5
     - The input kind had three bits for ten kinds, and a CDF load word
       could not carry a 10-bit address and 64 data bits.
     - minor
     - ``coef_in_kind[3:0]``; a load header carries the address and load
       words carry data only; ``coef_in_last`` ends a trial.
     - ``tile`` (a whole tile through the port, then a dump)
   * - R6
     - A dump read SRAMs that lacked the adapted active set, tile B's load
       was overwritten by tile A's write-back, and a first block whose size
       and plane matched the reset value never loaded.
     - serious
     - Every update is written through to its SRAM word. Reset, tile start
       and load header mark the register file empty. Tile end, dump and
       load wait for the replay.
     - ``tile`` (dump after a chroma block), ``reset`` (a reset in mid-traffic
       and then a size 0, plane 0 block)
   * - R7
     - Small blocks missed 75% occupancy: an 8x8 luma block with two 4x4
       chroma blocks came to 73.9% with separate trial-end words and
       write-back reloads.
     - serious
     - Trial end by word count and ``coef_in_last``, read-only reloads of 24
       cycles, a cycle budget per size and a stated workload.
     - ``workload`` (``trial_coef_per_cycle_per_lane`` at least 0.745)
   * - R8
     - -131072 has a magnitude of 2^17, which a 17-bit multiplier input
       takes as 0, so L = 0 where step 8 gives 16383.
     - serious
     - 18-bit magnitude and an 18x17 multiply.
     - ``bypass`` (-131072 and 131071 at steps 8 and 9)
   * - R9
     - A 117 um tall copy is not a whole number of 10.8 um M8 pitches, so
       stacked copies drift off the core's grid.
     - serious
     - Die height a multiple of 10.8 um (40 rows), width 1.6 times it.
     - the floorplan check in CI
   * - R10
     - An ungated LVT tree of about 300 ps plus a 35 to 60 ps gate exceeds
       the 350 ps insertion cap.
     - serious
     - SLVT tree buffers and gates, clock wires estimated on M5, 310 ps
       planned.
     - the clock tree runs (cts-1 misses it: 303 to 507 ps, open) and the
       project's clock script (not written yet)
   * - R11
     - At one CDF a word the misc SRAM needs 31 words a set (over 48 cycles
       to reload) and does not hold a tile, and the read latency was counted
       as one cycle.
     - serious
     - Dense packing (15 or 16 words a set, 115 of 128 words), three-cycle
       latency counted: 24 cycles a reload.
     - ``reload``, with an assertion that every reload ends within 48 cycles
   * - R12
     - A size or plane word between a block's trials had no outcome.
     - minor
     - Dropped with the error flag; the block keeps its header.
     - ``commit``, ``errors``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two blocks with identical coefficients but different neighbours need
       different skip and DC-sign contexts. No word carried a context, so both
       used one CDF, and the adapted CDFs drifted from the entropy coder's.
     - serious
     - The block header carries the skip and DC-sign contexts. Each trial
       result returns ``cul_level`` and the DC category, from which mode
       decision derives the contexts of later blocks.
     - ``normal``, ``reload`` (contexts vary by block)
   * - S2
     - A commit follows a trial's last word at once. If the epoch falls when
       the commit is accepted, the trial's last words wait behind the replay,
       which waits for their keep decision: deadlock. If it falls when the
       replay starts, the next block's first words have read old CDFs.
     - serious
     - The commit travels down the lanes in order with the coefficients, and
       only words behind it hold before the register-file read.
     - ``commit``
   * - S3
     - A luma commit waits on a full report queue, a chroma block header
       arrives, and the reload replaces the luma CDFs before the luma replay
       runs, which then adapts chroma CDFs.
     - serious
     - A reload starts only when no commit is pending, and the replay uses the
       committed block's own size and plane.
     - ``commit`` with ``hold_report``
   * - S4
     - A 32x32 block with only a DC coefficient issues skip, end-of-block
       position, end-of-block base and DC sign in four cycles, which need six
       writes to the single-port misc SRAM.
     - serious
     - The end-of-block position symbol holds the replay for one or two
       cycles while its extra words are written, so every write lands before
       the next symbol on that SRAM. Reload, load, dump and tile end wait for
       the replay's writes.
     - ``commit`` (32x32 with only a DC coefficient, then a reload)

Clock gate clones
-----------------

The clock structure changed after the first tree (run cts-1): every gate is
split into clones of at most 20 registers, a root buffer stands at the clock
pin, and each SRAM clock pin gets its own buffer. This change was reviewed
from the requirements, the plan and the flow scripts, against the placement of
run place-6 with a tree built but not repaired.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Cloning puts 493 gate clock pins of 2.35 fF on the ungated tree, in
       place of 91 of 2.19 fF. With no valid input the tree above the gates
       is then nearly the whole tree (369 buffers, about 4.2 mW at TT on
       placement wires), which the development estimate without a tree
       (13.3%) did not count. The estimate with the tree is 22 to 30% of
       full load, against 15%.
     - serious
     - Closed. Measured on the tree netlist of cts-8 without parasitics: 25.3%
       of full load, with 2.9 of the 4.5 mW idle in the 306 tree buffers
       above the gates. Leaving whole every gate whose enable has 250 ps of
       ideal-clock slack (83 of 93, trial cts-x4) keeps the enables met, but
       the tree builder then spreads the registers over 300 to 400 ps and
       puts an SRAM pin at 441 ps, against 350 ps and 80 ps of skew, and
       idle still reads 22.8%, with 2.1 mW in the tree. The fix needs whole
       gates at the root, a short ungated trunk to them, and their branches
       balanced against the free ones. On the routed netlist of route-4 with
       its SPEF it reads 25.9%, with 3.7 of the 5.2 mW idle in the tree.
       Trial cts-x5 built that structure (134 gates on an own trunk of 34
       buffers, padding below the gates): 20.2% without parasitics, with
       1.6 mW in the tree, because the load fell with the idle power. The
       649 ungated flops take 0.86 mW of the 2.8 mW idle on their own, so
       the fix also needs them gated in the RTL. Both are now in: commit
       04c1815 gates 529 of those flops, and the tree stage builds the own
       trunk (cts-10 on place-8: 21.7% without parasitics before the RTL
       change). Route-5 with its SPEF read 25.8%, and route-20 with its SPEF
       reads 12.8%.
     - ``make idle-power``
   * - C2
     - The clone groups are cut by count along the longer axis, so a group can
       take flops from two distant clusters. Nine clones span 116 to 145 um,
       are clocked about 100 ps before their flops instead of 61 ps, and
       their enables start 20 to 40 ps worse (``u_kept_gate`` clone 4,
       -79.5 ps before repair).
     - moderate
     - Open. Clustering with a diameter cap, and a failing check on any
       group wider than the cap.
     - the tree stage's enable slack
   * - C3
     - The SRAM clock buffer took any ungated tree net whose estimated
       arrival fitted, up to 240 um away. The linear wire term was 34 ps
       short, the pin became the latest sink (333.6 ps) and the long feed
       delayed 1,784 flops by 3 to 5 ps.
     - moderate
     - Only tree nets within 100 um count, the buffer stands halfway, and
       the estimate has an Elmore wire term (flow settings
       ``sram_source_distance`` and ``clock_wire_delay``). Within 40 um only
       leaf nets were found near the trial buffers, too late by the buffer.
     - ``make check-clock``
   * - C4
     - The scan shift simulation has no cell delays. A link from a flop on
       one clock depth to a flop five or more zero-delay buffers deeper
       shifts two bits in one cycle. Today's depths differ by two or three,
       and the failure would show as a wrong chain length, not a pass.
     - minor
     - Open. Unit delays on the clock cells in the shift simulation.
     - ``make scan-shift``
