Siping-RDOQ interface
=====================

The macro ``rdoq`` has one clock, a synchronous reset, four valid/ready
streams and the scan ports. Every stream transfers a word in a cycle in which
both valid and ready are high at the rising edge of ``clk``. A valid, once
high, stays high with its word unchanged until the transfer. Ready may change
at any time. The function behind the words is in the specification
(Siping-RDOQ specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge, layer
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - west middle, M4
     -
     - clock, 1.000 ns (``func``), 5.000 ns (``shift``)
   * - ``rst_n``
     - in
     - 1
     - west, M4
     - 450 ps
     - synchronous reset, active low
   * - ``coef_in_valid``
     - in
     - 1
     - west, M4
     - 450 ps
     - input word valid
   * - ``coef_in_ready``
     - out
     - 1
     - west, M4
     - 450 ps
     - input word accepted
   * - ``coef_in_kind``
     - in
     - 4
     - west, M4
     - 450 ps
     - word kind
   * - ``coef_in_last``
     - in
     - 1
     - west, M4
     - 450 ps
     - last coefficient word of a trial
   * - ``coef_in_data``
     - in
     - 64
     - west, M4
     - 450 ps
     - word contents
   * - ``trial_out_valid``
     - out
     - 1
     - west, M4
     - 450 ps
     - result word valid
   * - ``trial_out_ready``
     - in
     - 1
     - west, M4
     - 450 ps
     - result word taken
   * - ``trial_out_kind``
     - out
     - 2
     - west, M4
     - 450 ps
     - result word kind
   * - ``trial_out_last``
     - out
     - 1
     - west, M4
     - 450 ps
     - last word of a result
   * - ``trial_out_data``
     - out
     - 64
     - west, M4
     - 450 ps
     - result contents
   * - ``level_out_valid``
     - out
     - 1
     - east, M4
     - 400 ps
     - level word valid
   * - ``level_out_ready``
     - in
     - 1
     - east, M4
     - 400 ps
     - level word taken
   * - ``level_out_last``
     - out
     - 1
     - east, M4
     - 400 ps
     - last word of a block
   * - ``level_out_data``
     - out
     - 64
     - east, M4
     - 400 ps
     - header or levels
   * - ``report_in_valid``
     - in
     - 1
     - south, M5
     - 350 ps
     - passing report valid
   * - ``report_in_ready``
     - out
     - 1
     - south, M5
     - 350 ps
     - passing report taken
   * - ``report_in_data``
     - in
     - 32
     - south, M5
     - 350 ps
     - passing report
   * - ``report_out_valid``
     - out
     - 1
     - north, M5
     - 350 ps
     - report valid
   * - ``report_out_ready``
     - in
     - 1
     - north, M5
     - 350 ps
     - report taken
   * - ``report_out_data``
     - out
     - 32
     - north, M5
     - 350 ps
     - report
   * - ``scan_en``
     - in
     - 1
     - west, M4
     - 450 ps
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - west, M4
     - 450 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west, M4
     - 450 ps
     - scan chain outputs, tied low in the RTL

Budgets are external delays from the mean clock arrival at the registers. The
report pins stand at the same x offsets on the south and north edges.

Input words
-----------

.. list-table::
   :header-rows: 1

   * - ``coef_in_kind``
     - name
     - ``coef_in_data`` fields
   * - 0
     - coefficients
     - lane ``l`` in bits ``18l + 17 : 18l``, two's complement; the rest 0
   * - 1
     - quantizer
     - ``step`` 15:0, ``recip`` 32:16
   * - 2
     - lambda
     - ``lambda`` 23:0
   * - 3
     - block header
     - size code 2:0 (0 to 4), plane 3, skip context 7:4 (0 to 12), DC sign
       context 9:8 (0 to 2)
   * - 4
     - tile start
     - none
   * - 5
     - tile end
     - none
   * - 6
     - CDF load header
     - start address 9:0
   * - 7
     - CDF load data
     - one SRAM word
   * - 8
     - CDF dump request
     - start address 9:0, count 20:10 (1 to 1,024)
   * - 9
     - commit
     - tag 7:0
   * - 10 to 15
     - reserved
     -

``coef_in_last`` is read only on coefficient words. Bits that no field uses
are ignored.

A trial is the ``n / LANES`` coefficient words that follow the block's
header. Its length comes from the size code, so the engine counts words, and
``coef_in_last`` must be 1 on the last word and 0 on the others. The header
registers (quantizer, lambda, size, plane and contexts) are sampled at a
trial's first word.

CDF addresses
~~~~~~~~~~~~~

Load and dump addresses are 10 bits. Bits 9:8 select the SRAM (0 base 0,
1 base 1, 2 range, 3 misc) and bits 7:0 the word. The misc SRAM has 128
words and ignores address bit 7. Each load data word writes one SRAM word and
advances the address by one, modulo 1,024. A dump reads ``count`` words from
the start address upwards, modulo 1,024. Word layouts are in the
specification. The SRAMs are not reset, so a tile's CDFs must be loaded
before its first trial.

Effects of words
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - effect
   * - quantizer, lambda
     - set the header register
   * - block header
     - sets size, plane and contexts for the block's trials
   * - coefficients
     - part of a trial; the last one ends it and gives one trial result
   * - commit
     - replays the block's kept trial: adaptation, one level stream east, one
       report north; then a new block begins
   * - tile start
     - marks the register file empty, clears the block count and begins a
       new block
   * - tile end
     - waits for the replay of every earlier commit, then returns one
       tile-end word and begins a new block
   * - CDF load header
     - waits for the replay of every earlier commit, marks the register file
       empty, sets the load address and begins a new block
   * - CDF load data
     - writes one SRAM word
   * - CDF dump request
     - waits for the replay of every earlier commit, then returns ``count``
       dump words

Unexpected words
~~~~~~~~~~~~~~~~

Each word below is dropped whole (it has no other effect, and in particular
does not end a run of load words) and sets the error flag. The flag is reported and cleared in the result of the next trial to end
(the current trial when one is open).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - any word other than coefficients inside a trial (after its first
       coefficient word and before its last)
     - dropped, error
   * - reserved kind
     - dropped, error
   * - block header after a trial of the same block (size or plane words
       are legal only between blocks)
     - dropped, error; the block keeps its header
   * - block header with size code above 4, skip context above 12 or DC sign
       context 3
     - dropped, error
   * - commit with no trial since the block began
     - dropped, error
   * - CDF load data that does not follow a load header or another load
       data word
     - dropped, error
   * - dump request with count 0 or above 1,024
     - dropped, error
   * - coefficient word whose ``coef_in_last`` disagrees with the count
     - accepted and counted as if it agreed; error in this trial's result
   * - tile start, tile end or load header while the block has trials
       and no commit
     - takes effect; the block's trials are discarded and the error flag
       is set

Output words
------------

Bits that no field uses are 0.

Trial results and returns (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Words leave in the order of the input words that caused them. A dump request
is legal between the trials of a block and does not begin a new block, and so
are quantizer and lambda words. A bypassed trial counts as a trial of its
block: it takes a trial number and makes a commit legal.

.. list-table::
   :header-rows: 1

   * - ``trial_out_kind``
     - words
     - ``trial_out_data``
   * - 0, trial result
     - 3, ``last`` on the third
     - word 0: cost 47:0, end of block 58:48, kept 59, bypass 60, error 61.
       Word 1: distortion 47:0, trial number 55:48. Word 2: rate 31:0,
       ``cul_level`` 37:32, DC category 39:38
   * - 1, CDF dump
     - ``count``, ``last`` on the final one
     - the SRAM word
   * - 2, tile end
     - 1, ``last``
     - commits that took effect since tile start or reset (dropped commits
       excluded, commits of bypassed blocks included), modulo 65,536, 15:0

The trial number counts the trials of a block from 0, modulo 256. Distortion
and rate are the chosen levels' (see the specification). A bypassed trial
gives bypass 1, error as reported, trial number, and zero elsewhere.

Level stream (east)
~~~~~~~~~~~~~~~~~~~

One stream a committed block with a kept trial, in commit order.

.. list-table::
   :header-rows: 1

   * - word
     - ``level_out_data``
   * - header
     - end of block 10:0, size code 13:11, plane 14, tag 22:15, ``cul_level``
       28:23, DC category 30:29
   * - levels, for each group ``g`` from ``ceil(eob/4) - 1`` down to 0
     - slot ``i`` = 0 to 3 in bits ``15i + 14 : 15i``: position
       ``4g + 3 - i``, sign in bit 14 (1 for a negative coefficient with a
       non-zero level), magnitude in bits 13:0; 0 at and above the end of
       block

``level_out_last`` marks the final word, which is the header itself when the
end of block is 0.

Report chain (south to north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A local report is one word a committed block with a kept trial: block bits
``(rate + 511) >> 9`` in bits 23:0 and the tag in bits 31:24. Passing words
from ``report_in`` go out unchanged. Each of ``report_in`` and ``report_out``
is registered once inside, as a two-entry skid buffer, so no path runs from an
input port to an output port and ``report_in_ready`` depends only on
registers.

When a local and a passing word both wait, they take turns, starting with the
passing word after reset. The turn changes only at a grant for which both
wait. Passing words keep their order, and local words
keep commit order. The lowest copy of a column has ``report_in_valid`` tied
low.

Shared resources
----------------

Where two requests meet on one resource, the outcome is fixed as below. None
of them changes an output word, only the cycle in which it appears.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - rule
   * - register-file read ports
     - lanes, adaptation
     - never at once: words behind a commit hold before the read while the
       replay adapts through lane 0's ports
   * - register file write
     - adaptation, reload
     - never at once: a reload starts only when no replay is pending
   * - CDF SRAM port
     - load, dump, reload, write-through
     - never at once: loads, dumps and reloads wait for the replay and its
       writes; a load waits for an earlier dump's reads
   * - kept trial buffer
     - replay read, level read, trial write
     - replay first, level read in the other cycles; a trial never writes a
       kept or locked buffer and waits for one to be released
   * - ``trial_out``
     - trial results, dump words, tile-end word
     - input order: a dump or tile end waits for every earlier result
   * - ``report_out``
     - local and passing reports
     - round-robin, as above

Reset
-----

``rst_n`` is held low for at least four cycles. It is registered at the pin,
so the ports close at the first rising edge of ``clk`` that samples it low.
From that edge until the fourth edge that samples it high,
``coef_in_ready``, ``report_in_ready``, ``trial_out_valid``,
``level_out_valid`` and ``report_out_valid`` are low, so the first transfer
can happen at the fifth such edge. A word may be offered from the first cycle
after ``rst_n`` rises and waits until then. Reset discards every word in
flight, including a half-sent result, level stream or report. The SRAMs
keep their contents, which a reset in mid-commit can leave partly adapted, so the
encoder sends a tile start and the tile's CDFs after a reset.

Scan
----

``scan_en`` high shifts every scan chain by one bit a clock, from
``scan_in[i]`` to ``scan_out[i]``, through inverting scan flops. It also
opens every clock gate. ``scan_en`` is low in mission mode. The chains are
stitched after placement, so the RTL has ``scan_out`` tied low.

The chains split the scan flops as evenly as they can, so their lengths
follow the netlist. The table gives the delivered netlist's (route-20, 9,997
flops).

.. list-table:: Scan chains of route-20
   :header-rows: 1

   * - chain
     - flops
     - output after shifting a bit in
   * - 0, 2, 5
     - 1,249
     - its inverse, 1,249 clocks later
   * - 1, 3, 4, 6, 7
     - 1,250
     - the bit itself, 1,250 clocks later

Every scan flop has only an inverting output, so a chain of odd length
inverts. Shift runs at 200 MHz with ``scan_en`` held high.
