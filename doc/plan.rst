Siping-RDOQ specification
=========================

Siping-RDOQ is the rate-distortion quantizer of our AV1 live encoder. It takes
transform coefficients of one tile column in reverse diagonal scan, quantizes
them by reciprocal multiply, scores the candidate levels L and L-1 of every
coefficient by distortion plus rate, and chooses the end of block by running
cost. The rates come from the tile's current CDFs. Mode decision sends several
trials of a block, receives the rate, distortion and cost of each, and then
commits the block. The engine keeps the cheapest trial, replays it through AV1
CDF adaptation at one symbol a cycle, sends its levels east to the entropy
coder, and sends its bits north on the report chain.

The block is one hard macro, ``rdoq``, on ASAP7 at 1.0 GHz, with one clock,
``clk``, and six SRAM macros. Eight copies stand in a column, one per tile
column of 4K60 10-bit 4:2:0. Ports, word formats and ordering rules are in the
interface document (Siping-RDOQ interface). This document gives the function,
the micro-architecture, the floorplan and the budgets.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 1
     - coefficient lanes, one coefficient a cycle each
   * - trials a block
     - 8 a lane
     - sent by mode decision; the engine keeps the cheapest
   * - transform sizes
     - 4x4, 8x8, 16x16, 32x32, 64x64
     - size code ``s`` = 0 to 4; 64x64 codes its low 32x32
   * - planes
     - luma, chroma
     - plane code ``p`` = 0, 1

``LANES`` takes the values 1 and 2. A 4x4 block has 16 coefficients, which
three lanes cannot split into whole words, so ``LANES = 3`` is not supported.

The first synthesis at two lanes gave 104,660 cells, of which each lane took
24,400, the trial context window 7,800 and the sequencer 13,000. One lane
gives about 70,000 cells, which is nearest the planned 54,000, so ``LANES`` is
1 and a block gets 8 trials. The planned size is now the frozen netlist's,
about 72,000 cells at one lane, because the first estimate of 54,000 was made
before any synthesis and one lane is the smallest design that meets the
throughput. The register file then has two lane read ports
rather than the four planned for two lanes. The run records give the counts.

Function
--------

The function below is exact. The reference model (``model/rdoq_model.py``)
implements it bit for bit, and the testbench compares every output word
against the model.

Block geometry and scan
~~~~~~~~~~~~~~~~~~~~~~~

A block of size code ``s`` has width ``w = 4 << min(s, 3)`` and ``n = w * w``
coded positions. A position has row ``r`` and column ``c``, both 0 to
``w - 1``. The forward scan is AV1's zig-zag: diagonals ``d = r + c`` in
increasing order, rows ascending within an odd diagonal and descending within
an even one. The forward index ``k`` runs from 0 to ``n - 1``. For 4x4 the
forward scan visits row-major positions 0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10,
7, 11, 14, 15, which is AV1's default 4x4 scan.

Coefficients arrive in reverse scan, ``k = n - 1`` first. Word ``j`` of a trial
carries lane ``l`` at scan index ``k = n - 1 - (j * LANES + l)``, so a trial
is ``n / LANES`` words.

Quantization
~~~~~~~~~~~~

The quantizer word gives ``step`` (16 bits) and ``recip`` (17 bits), normally
``round(2^19 / step)``. For a coefficient ``x`` (18-bit two's complement) the
magnitude ``a = |x|`` is 18 bits wide, so -131072 gives ``a = 131072``.

::

    L = min((a * recip + 2^18) >> 19, 16383)

The candidates of a coefficient are ``{L, L - 1}`` when ``L >= 1`` and ``{0}``
when ``L = 0``. A step below 8 puts the trial in bypass (see below).

Distortion
~~~~~~~~~~

For a candidate level ``v``::

    e    = a - v * step            (signed)
    D(v) = min(|e|, 2^18 - 1)^2    (36 bits)

The saturation only acts when ``recip`` and ``step`` disagree. ``U = D(0) = a^2``
is the cost of a coefficient beyond the end of block.

Trial contexts
~~~~~~~~~~~~~~

During a trial the contexts of a position come from the quantized levels L of
its neighbours, before any RD choice (``Ln = min(L, 15)``). A neighbour outside
the block counts as 0. All five neighbours lie on the two diagonals after the
position's own, which reverse scan has already delivered.

Base context, for every position but the last coded one::

    mag  = sum of min(Ln, 3) over (r, c+1), (r+1, c), (r+1, c+1), (r, c+2), (r+2, c)
    ctxB = 0                                             if r = 0 and c = 0
    ctxB = min((mag + 1) >> 1, 4) + OFF[min(r,4)][min(c,4)]   otherwise

``OFF`` is AV1's offset table for square transforms. For 4x4::

    0  1  6  6
    1  6  6 21
    6  6 21 21
    6 21 21 21

For 8x8 and larger, 21 everywhere except the upper-left triangle, which is the
4x4 table's (row or column 4 gives 21). ``ctxB`` lies in 0 to 25, the 26 base
contexts of AV1's two-dimensional transform class.

Range context::

    mag  = sum of Ln over (r, c+1), (r+1, c), (r+1, c+1)
    m    = min((mag + 1) >> 1, 6)
    ctxR = m if r = 0 and c = 0;  m + 7 if r < 2 and c < 2;  m + 14 otherwise

End-of-block base context, for the last coded position ``k``::

    ctxE = 0 if k = 0;  1 if k <= n/8;  2 if k <= n/4;  3 otherwise

The commit replay computes the same contexts from the chosen final levels, as
the entropy coder and the decoder do.

CDFs and their adaptation
~~~~~~~~~~~~~~~~~~~~~~~~~

An N-symbol CDF holds ``N - 1`` values ``v[0..N-2]`` of 15 bits, with ``v[i]``
equal to 32768 times the probability of a symbol at most ``i``, and a 6-bit
counter ``cnt``. Take ``v[-1] = 0`` and ``v[N-1] = 32768``. A CDF is packed
LSB first: ``v[0]`` in bits 14:0, ``v[1]`` in bits 29:15 and so on, then
``cnt``.

.. list-table::
   :header-rows: 1

   * - CDF
     - symbols
     - contexts in a set
     - set
     - packed bits
   * - base
     - 4 (levels 0, 1, 2, 3 or more)
     - 26 (``ctxB``)
     - size and plane
     - 51
   * - range
     - 4 (increments 0, 1, 2, 3)
     - 21 (``ctxR``)
     - ``min(s, 3)`` and plane
     - 51
   * - end-of-block base
     - 3 (levels 1, 2, 3 or more)
     - 4 (``ctxE``)
     - size and plane
     - 36
   * - end-of-block extra
     - 2
     - 9 (``pt - 3``)
     - size and plane
     - 21
   * - end-of-block position
     - 5, 7, 9, 11 for 16, 64, 256, 1,024 coefficients
     - 1
     - ``min(s, 3)`` and plane
     - 66, 96, 126, 156
   * - skip
     - 2 (coded, all zero)
     - 13 (from the block header)
     - size
     - 21
   * - DC sign
     - 2 (positive, negative)
     - 3 (from the block header)
     - plane
     - 21

These follow AV1's coefficient CDFs for two-dimensional transforms, including
its sharing: range and end-of-block position CDFs are shared by 32x32 and
64x64, skip CDFs by both planes, DC sign CDFs by all sizes.

Adaptation of CDF ``v`` with symbol ``y`` is AV1's, exactly::

    rate = 3 + (cnt > 15) + (cnt > 31) + min(floor(log2(N)), 2)
    for i in 0 .. N-2:
        if i < y:  v[i] = v[i] - (v[i] >> rate)
        else:      v[i] = v[i] + ((32768 - v[i]) >> rate)
    cnt = cnt + (cnt < 32)

Rate of a symbol
~~~~~~~~~~~~~~~~

Rates are in 1/512 bit. The probability of symbol ``y`` is
``q = v[y] - v[y-1]``, taken as 1 when it is not positive (a loaded CDF may be
out of order). With ``x = floor(log2(q))`` and ``f`` the six bits below the
leading one of ``q`` (zeros shifted in when ``x < 6``)::

    cost(q) = 512 * (15 - x) - LOG2T[f]

``LOG2T[f] = floor(512 * log2(1 + f/64) + 0.5)``, typed in the RTL as a fixed
table::

      0  11  23  34  45  56  66  77  87  97 107 117 127 137 146 156
    165 174 183 192 201 210 218 227 235 244 252 260 268 276 284 292
    300 307 315 322 330 337 344 351 359 366 373 380 387 393 400 407
    413 420 426 433 439 446 452 458 464 470 477 483 489 494 500 506

A certain symbol costs 0 and the dearest costs 7,680.

Rate of a level
~~~~~~~~~~~~~~~

For a level ``v`` at scan index ``k`` of coefficient ``x``::

    Rbr(v)   = 0 if v < 3, else: t = v - 3; repeat up to 4 times:
                   y = min(t, 3); add cost of y in range CDF[ctxR]; t = t - y; stop if y < 3
    Rgol(v)  = 0 if v < 15, else 512 * (2 * floor(log2(v - 14)) + 1)
    Rsign(v) = 0 if v = 0; DC sign CDF[dcctx] cost of (x < 0) if k = 0; 512 otherwise
    R(v)     = cost of min(v,3) in base CDF[ctxB] + Rbr + Rgol + Rsign

For the last coded position, ``v >= 1``::

    Rlast(v) = cost of min(v,3) - 1 in end-of-block base CDF[ctxE] + Rbr + Rgol + Rsign + Reob(k + 1)

The end of block ``e`` (1 to ``n``) has position class ``pt = e`` for
``e <= 2`` and ``pt = floor(log2(e - 1)) + 2`` otherwise, so 1 to 11::

    Reob(e) = cost of pt - 1 in the end-of-block position CDF
            + (pt >= 3 ? cost of bit (pt - 3) of (e - 2^(pt-2) - 1) in extra CDF[pt - 3]
                         + 512 * (pt - 3) : 0)

The skip rate is ``Rskip0`` (block coded) or ``Rskip1`` (all zero), from skip
CDF[skipctx].

Costs and the RD choice
~~~~~~~~~~~~~~~~~~~~~~~

``lambda`` is 24 bits. Each cost is truncated on its own::

    J(v)     = D(v) + ((lambda * R(v)) >> 9)
    Jlast(v) = D(v) + ((lambda * Rlast(v)) >> 9)
    Jskip0   = (lambda * Rskip0) >> 9;   Jskip1 = (lambda * Rskip1) >> 9

At every position ``A = min(J(L), J(L-1))`` with its level ``a`` (a tie keeps
L), or ``A = J(0)``, ``a = 0`` when ``L = 0``. Where ``L >= 1``,
``B = min(Jlast(L), Jlast(L-1))`` over the candidates that are at least 1, with
its level ``b`` (a tie keeps L).

End of block by running cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer walks the trial in arrival order (``k = n-1`` down to 0)::

    S = 0; best = none
    for k = n-1 down to 0:
        if L(k) >= 1:
            Q = S + B(k) - A(k)
            if best is none or Q < Qbest:  Qbest = Q; eob = k + 1; last = b(k)
        S = S + U(k) - A(k)
    Tzero = sum of U(k) + Jskip1
    Tcode = Qbest + sum of A(k) + Jskip0

The block is coded with end of block ``eob`` when a candidate exists and
``Tcode < Tzero``; otherwise ``eob = 0``. ``Q`` and ``S`` are signed 48-bit
values, all sums are kept modulo 2^48, and the trial cost is ``Tcode`` or
``Tzero``. With ``eob = e >= 1`` the final level is ``a(k)`` for ``k < e - 1``,
``last`` at ``k = e - 1`` and 0 above. Distortion and rate are the sums of
``D`` and ``R`` (``Rlast`` at ``e - 1``) of those levels, ``U`` above ``e - 1``,
plus ``Rskip0``; with ``eob = 0`` they are the sum of ``U`` and ``Rskip1``.
``cul_level`` is the sum of the final levels, at most 63, and the DC category
is 0 for a zero final level at ``k = 0``, 1 for a negative and 2 for a positive
one. The trial cost is therefore exactly the sum of each position's ``J`` (or
``U``) and the skip term.

Keeping the cheapest trial
~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is the run of trials after a commit, a tile start, a tile end, a
load header or reset. Its first non-bypassed trial is kept. A later one replaces the kept
trial only when its cost is strictly lower. Each trial result says whether
that trial is the kept one when it ends.

Bypass
~~~~~~

A trial that starts with ``step < 8`` is bypassed: its levels could overflow
14 bits, so the encoder codes the block by other means. Its words are
accepted at full rate, its result gives bypass 1, the error flag as
reported and its trial number, with every other field zero, and it is never
kept. A commit of a block with no kept trial sends no
levels and no report, and adapts no CDF. The encoder then owns the CDF state
and reloads the tile's CDFs when it needs them in step.

Commit
~~~~~~

A commit replays the kept trial and then, in this order of symbols, adapts
each CDF as the entropy coder will:

1. skip, symbol ``eob = 0``;
2. with ``eob >= 1``, the end-of-block position (symbol ``pt - 1``) and, for
   ``pt >= 3``, the extra bit;
3. for ``k = eob - 1`` down to 0, the end-of-block base symbol at ``k = eob-1``
   or the base symbol elsewhere, then the range symbols of a level of 3 or
   more, with contexts from the final levels;
4. the DC sign, when the final level at ``k = 0`` is not zero.

The committed block's level stream goes east and its report word north (see
the interface document). The CDF store then holds the adapted CDFs, and every
later trial, dump and commit sees them.

Ordering
~~~~~~~~

Every input word takes effect in arrival order. A trial's rates come from the
CDFs as left by every earlier load and commit, and a dump reads them in the
same way. The hardware stalls ``coef_in_ready`` where it must to keep this
order, and the outcome never depends on timing or back-pressure.

Micro-architecture
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``rdoq_ingress``
     - word decode, header registers, trial word count, error flag, order
       waits, issue of trial words and commit markers to the lanes
   * - ``rdoq_quant``
     - per lane: magnitude, 18x17 reciprocal multiply (two stages), rounding
       and saturation
   * - ``rdoq_context``
     - trial contexts of all lanes from a three-diagonal window of ``Ln``;
       also used by the replay with one position a cycle
   * - ``rdoq_lane``
     - per lane: register-file read, log-table costs, symbol sums, three
       squares, four lambda multiplies, ``A``, ``B``, ``U`` and the choice;
       the J costs and the choice stand in ``rdoq_choice``, a module of its
       own so that synthesis maps them for their own delay
   * - ``rdoq_cost``
     - the log table and ``cost(q)``, shared by the lanes, the end-of-block
       costs and nothing else
   * - ``rdoq_eob_seq``
     - running cost, end of block, trial totals, kept-trial registers, trial
       results, commit requests
   * - ``rdoq_trial_buf``
     - two 256x128 SRAMs as current and kept buffer by pointer, packing of
       four coefficients and levels a word, keep and release rules
   * - ``rdoq_cdf_regfile``
     - the active CDF set in flops (16 base, 21 range and the small CDFs),
       two read ports a lane, one adaptation write port, one reload write
       port for each SRAM
   * - ``rdoq_cdf_store``
     - the four CDF SRAMs, load, dump, reload sequencing, write-through
   * - ``rdoq_replay``
     - reads the kept buffer, final levels, exact contexts, one symbol a cycle
   * - ``rdoq_adapt``
     - AV1 update of one symbol a cycle, same-context bypass, write-through
       words
   * - ``rdoq_level_out``
     - east level stream from the kept buffer, in the cycles the replay leaves
   * - ``rdoq_report``
     - report chain skid buffers, local queue of two, round-robin merge
   * - wrappers
     - ``rdoq_sram_256x64``, ``rdoq_sram_256x128``, ``rdoq_sram_128x64``
       around the macros; ``rdoq_clock_gate`` around the ICG cell;
       ``rdoq_reg_copy``, a register that synthesis keeps apart from the
       registers that load the same value (the lanes' copies of lambda)

Trial pipeline
~~~~~~~~~~~~~~

Each lane is a register pipeline at 1 GHz. The stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - I
     - issue register in ``rdoq_ingress``
   * - Q1, Q2
     - magnitude and the 18x17 multiply, split in two partial products
   * - Q3
     - add, round, saturate to L and ``L - 1``; ``a`` and the sign travel on
   * - C
     - contexts of every lane from the window and the words ahead
   * - R
     - register-file read at ``ctxB`` and ``ctxR``; the hold point
   * - P1
     - symbol probabilities (subtractions of the CDF values read in R)
   * - P2
     - log table, symbol costs
   * - P3
     - partial rate sums, ``L * step``
   * - S
     - rate sums for L, L-1 and the last-position variants; errors
   * - M
     - three squares, four lambda multiplies in two partial products each
   * - J
     - 48-bit costs, ``A``, ``B``, ``U``, choice; the rates and levels of the
       choice are picked after the J registers from both candidates
   * - E1, E2
     - running cost and end-of-block compare in ``rdoq_eob_seq``
   * - F1, F2
     - trial totals, keep decision, result words

The stages before R form the front, which stalls as a whole. The stages from
R on form the back, which stalls only on back-pressure from the trial buffer,
the result queue or a commit that the replay cannot take yet. When the word in
R may not read the register file, the front holds and R passes a bubble.

The commit marker travels down the front in order with the coefficient
words. When it passes R, the CDF epoch falls and every later word holds in R
until the replay has written its last adaptation and any reload has finished.
Every word ahead of the marker has then read its CDFs, so the keep decision
that the commit waits for cannot wait on the commit (no deadlock), and no word
behind it reads old CDFs.

Commit-to-cost loop
~~~~~~~~~~~~~~~~~~~

The loop runs from the last replayed symbol to the first cost with adapted
CDFs. The requirement allows 8 cycles, and the loop takes 10, which is a
miss. Cycle ``t`` is the one in which ``rdoq_replay`` presents the last
symbol.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - ``t``
     - ``rdoq_adapt`` reads the symbol's CDF and takes the symbol
   * - ``t+1``
     - update stage
   * - ``t+2``
     - write stage, the register file takes the word at the end of the cycle
   * - ``t+3``
     - epoch flag up, the held word reads the register file in R
   * - ``t+4`` to ``t+8``
     - P1, P2, P3, S, M
   * - ``t+9``
     - J registers the first cost with adapted CDFs at the end of the cycle

Eight cycles would need the update stage's result forwarded past the
register file into the cost stages, because the read in R cannot move
earlier than the write. An assertion in ``rdoq_trial_pipe`` checks the R to
J part (7 cycles) in every bench run.

Register file
~~~~~~~~~~~~~

The active set is one size and plane: the 16 base CDFs that square
transforms reach (contexts 0 to 10 and 21 to 25) and the 21 range CDFs
(1,887 bits) behind the lane read ports, and the small CDFs wired to their
users: four end-of-block base, nine extra, one end-of-block position, 13 skip
and three DC sign (825 bits). In all 2,712 flops. Base contexts 11 to 20 stay
in the SRAMs and are neither reloaded nor adapted, since no square transform
reaches them. The register file is marked empty at
reset, tile start and load header. A word in R whose set differs from the
loaded one, or that finds the file empty, starts a reload once no replay is
pending.

The lanes do not use the read ports during a replay, because every word
behind the commit marker holds in R. ``rdoq_adapt`` reads through lane 0's two
ports then.

CDF SRAM layout
~~~~~~~~~~~~~~~

All four are single-port, with the read registered on both sides, so a word
read takes three cycles from address to register. A word never holds CDFs
that one active set would not load together, so a write-through never needs a
read.

.. list-table::
   :header-rows: 1

   * - SRAM
     - address
     - content
   * - base 0 (256x64)
     - ``13 * (2s + p) + ctxB/2``, even ``ctxB``
     - one base CDF a word, bits 50:0
   * - base 1 (256x64)
     - same, odd ``ctxB``
     - one base CDF a word
   * - range (256x64)
     - ``21 * (2 * min(s,3) + p) + ctxR``
     - one range CDF a word
   * - misc (128x64)
     - ``5s + x/3``
     - skip CDF ``x`` of size ``s`` at bits ``21 * (x mod 3)``
   * -
     - ``25 + p``
     - DC sign CDFs 0 to 2 of plane ``p`` in the three 21-bit slots
   * -
     - ``27 + 9p + 2 * min(s,3)``
     - end-of-block position CDF, LSB first across two words (three for
       ``min(s,3) = 3``)
   * -
     - ``45 + 7 * (2s + p) + x/3``, ``x`` = 0 to 8
     - extra CDF ``x``, three a word in 21-bit slots
   * -
     - ``48 + 7 * (2s + p) + x``, ``x`` = 0 to 3
     - end-of-block base CDF ``x``, bits 35:0

Misc words 0 to 114 are used. A set loads eight words from each base SRAM
(even SRAM words 0 to 5, 11 and 12, odd SRAM words 0 to 4 and 10 to 12), 21
from the range SRAM and 15 or 16 from the misc SRAM, all four in parallel, so
a reload takes 21 reads plus three cycles of latency, 24 cycles against the
48 allowed.

Write-through
~~~~~~~~~~~~~

Every adaptation is also written to the CDF's SRAM word in the same cycle
that it is written to the register file, with the word's other CDFs taken
from the register file and zeros in the bits that no CDF uses. An end-of-block position CDF spans two or three misc
words, so its symbol holds the replay for one or two cycles while the other
words are written. Every other symbol writes one word, and consecutive symbols
on one SRAM write in consecutive cycles, so no write queue is needed. Loads,
dumps, reloads, tile start and tile end wait until the replay and its writes
have finished, and a commit waits until an earlier dump has read its last
word, so the write-through never changes a word that a dump has still to
read.

Trial buffers
~~~~~~~~~~~~~

Word ``w`` of a buffer holds positions ``n - 1 - 4w - i`` for slot ``i`` = 0
to 3, with the coefficient in bits ``32i + 17 : 32i`` and the level ``a`` in
bits ``32i + 31 : 32i + 18``. The last position's level and the end of block
stay in ``rdoq_eob_seq`` with the kept trial.

Trial ``t + 1`` writes the buffer that trial ``t`` leaves free: the other one
when ``t`` is kept, the same one otherwise. Its first word waits in a
four-word packing queue until the keep decision of ``t``, so a trial that wins
with its end of block at its last word is never overwritten. A committed
buffer stays locked until its ``level_out_last`` word is accepted and the
replay has read its last word, since either can finish first. A trial that
needs it waits, and the lanes stall when the packing queue fills.

Replay and level stream
~~~~~~~~~~~~~~~~~~~~~~~

The replay reads the kept buffer from the word holding ``eob - 1`` downwards,
at most one word every fourth cycle. ``rdoq_level_out`` reads the same words
for the east stream in the other cycles, so back-pressure east never stalls
the replay. The replay starts only when the report queue has a free entry.

Reset
~~~~~

``rst_n`` is synchronous and active low. It is registered at the pin and
fanned out through a short register tree, so it must be held low for four
cycles. The interface document (Reset) gives the cycles in which the ports
are closed. Reset empties every pipeline, queue and skid buffer,
clears the kept trial, the error flag, the counters and the header registers
(step and recip 0, lambda 0, size 0, plane 0, contexts 0), and marks the
register file empty. The SRAM contents are not reset. A reset in the middle of
a replay can leave the CDF store partly adapted, so the encoder reloads the
tile's CDFs after any reset.

Throughput
----------

Each lane takes one coefficient a cycle, so a trial of ``n`` coefficients
takes ``n / LANES`` cycles. The requirement is 0.745 trial coefficients a
cycle a lane, averaged over the workload. The costs that count against it are
the header and commit words, the replay (one symbol a cycle, at least one a
coded position), the commit-to-cost wait and a reload at each change of size
or plane.

.. list-table:: Budget a block, 8 trials a lane (the trial cycles do not depend on ``LANES``)
   :header-rows: 1

   * - size
     - trial cycles
     - words in
     - replay, dense
     - loop and reload
     - occupancy
   * - 4x4
     - 128
     - 3
     - 40
     - 10 + 24
     - 62%
   * - 8x8
     - 512
     - 3
     - 140
     - 10 + 24
     - 74%
   * - 16x16
     - 2,048
     - 3
     - 550
     - 10 + 24
     - 78%
   * - 32x32
     - 8,192
     - 3
     - 2,100
     - 10 + 24
     - 79%

The figures are estimates from the stage counts above, with every position
coded. The replay holds every later word in R, whatever its set, so it is
exposed in full. Sparse blocks replay in fewer cycles.

The workload that measures throughput and gives the power activity is one
tile of twelve block groups, each a luma block followed by its two chroma
blocks at half the size: four groups of 8x8 luma with 4x4 chroma, every
position coded, four of 16x16 with 8x8 and four of 32x32 with 16x16. In these
larger blocks the non-zero coefficients lie in the first 36% of the scan, on
85% of those positions, with small levels (geometric, mostly 1 to 3). The
measured throughput depends on this choice, because larger levels spread
over the block lengthen the replay. Every block has 8 trials a lane. By coefficient
area the groups give 5%, 19% and 76% of the trial coefficients. The bench
prints ``FIGURE trial_coef_per_cycle`` and ``FIGURE lanes`` over the tile and
the occupancy of each group size beside them, and then holds the clock
running with no valid input for the idle power window.

On the RTL at one lane the workload gives 0.913 trial coefficients a cycle,
against the 0.745 required, with an occupancy of 0.756 for the 8x8 groups,
0.911 for the 16x16 groups and 0.935 for the 32x32 groups (bench run
``test=workload``).

Floorplan
---------

Data flows west to east. Coefficients enter on the west edge and the lanes
sit beside them. The register file lies between the lanes and the CDF SRAMs,
because it feeds both lanes every cycle and reloads from those SRAMs. The
SRAMs stand as four columns along the north edge at the east side, each flush
with the north edge and pins facing west (R0). From the east edge: trial
buffer 0, trial buffer 1, CDF base 0 above base 1, CDF range above CDF misc.
Channels of at least 10 um separate the columns for pin access and hold
buffers. The sequencer, replay, adaptation and level out lie south of the
SRAMs, and the level stream leaves on the east edge below the trial buffers.

.. list-table:: Macro sizes
   :header-rows: 1

   * - macro
     - count
     - width x height (um)
     - area (um2)
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,809
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - 2,107
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361

The die height is a whole number of M8 strap pitches (10.8 um, 40 rows of
0.27 um), so stacked copies meet the encoder core's grid, and the width is 1.6
times the height. The outline is set from the synthesized cell area and the
5,277 um2 of SRAM at 54% starting utilization. At one lane synthesis gave
9,111 um2 of cells (run place-3), so the die needs (9,111 + 5,277) / 0.54 =
26,644 um2.
The smallest outline of whole pitches above that is 12 pitches tall, 207.36
x 129.6 um (26,874 um2), which gives 53.5% at the floorplan. Eleven pitches
(190.08 x 118.8 um) would give 63.7%.

Report pins sit at the same x offsets, on M5 and with the same width, on the
south and north edges, so one copy's ``report_out_*`` lands on the
``report_in_*`` of the copy above. The west and east pins are on M4. ``clk``
is at the middle of the west edge.

Clocking
--------

One clock, ``clk``, 1.000 ns in mission mode and 5.000 ns in scan shift. The
RTL has 116 clock gates (``rdoq_clock_gate``, the ICG cell with its test enable
on ``scan_en``), one for each pipeline stage group, storage group and control
register group, and one for each of the 53 SRAM-word groups of the register
file (16 base, 21 range, 16 misc), which is always written a word at a time
and so needs no hold multiplexer. None sits at the root. About 120 flops stay
on the free clock: the reset pipeline, valid and handshake flags, one-cycle
pulses, small state machines and the SRAM wrappers' pin qualifiers. With no
valid input they are the only registers that are clocked.

A gate clocked near the root leaves its enable path short by the depth of the
tree below it. On the first tree the gates sat 166 ps from the root and their
registers 300 to 415 ps, and the enables missed setup by 110 ps. The flow
therefore splits each gate after global placement into clones that share its
enable, each driving one local group of at most 20 registers. The gates then
stand at the leaves of the tree, about 60 ps before their registers, and every
branch has the same depth.

The tree is SLVT, with clock wires estimated on M5. A root buffer stands
beside the ``clk`` pin, because the port's driver cannot charge the trunk
wire. The SRAM clock pins are taken off the tree before it is built, since the
tree builder would give the macros a tree of their own, clocked well before
the flops. Each then gets a buffer beside its pin, fed from the ungated tree
net whose arrival best matches the mean register arrival.

.. list-table:: Insertion-delay budget at SS
   :header-rows: 1

   * - item
     - ps
   * - ungated tree, SLVT buffers, wires estimated on M5
     - 260
   * - clock gate
     - 35 to 60
   * - planned insertion
     - 310
   * - limit
     - 350
   * - planned skew
     - 50
   * - limit
     - 80

Idle means the clock runs and no valid input arrives. Only the ingress input
stage, the state registers, the valid bits and the tree above the gates then
toggle, which must stay under 15% of the full-load standard-cell power.

Power grid
----------

M1 and M2 follow-pin rails, M5 and M6 stripes as in the platform grid, M7
stripes, and M8 (horizontal) and M9 (vertical) straps that are the macro's
supply pins. The M8 and M9 straps place a VDD and VSS pair every 10.8 um,
which is the encoder core's grid pitch. The SRAMs' M4 rails join the grid
through a macro grid. The static IR drop is at most 3% on each rail, with
6 mW for each 256x128 and 4 mW for each other SRAM.

Threshold voltages and corners
------------------------------

LVT is the main flavour (flops, hold buffers). The clock tree is SLVT, RVT
recovers leakage, and SLVT otherwise goes only to critical arithmetic. The cap
is 28% of cells and we plan 20% at placement. Setup is signed off at SS
(0.63 V, 100 C) with 5% OCV, hold at SS and FF, with 30 ps setup and 8 ps hold
uncertainty. The SRAMs have only a typical view and are derated by 10%.

Scan
----

Eight chains of about equal length are stitched by placement after an odb
script swaps every DFFHQN for SDFH, because ``scan_replace`` does not run on
this kit. SDFH has only QN, so chains invert. The scan ports stand in the RTL,
with ``scan_out`` tied low there.

Each chain takes a horizontal band of about 1,240 flops, runs east along its
lower half and back west along its upper half, so both ends lie near the scan
pins on the west edge. The flops of one clock gate clone follow each other on
the chain, so most links join two flops on one clock net and need no hold
buffer.
