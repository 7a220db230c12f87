First synthesis and the lane count
==================================

The first full synthesis ran the RTL of commit 9deb27b at ``LANES = 2``
through the flow's Yosys script (``make synth``, hierarchical, ABC at
1,000 ps, LVT, RVT and SLVT loaded, WC corner). It was run to count cells by
unit before ``LANES`` was set.

.. list-table:: Cells by unit at two lanes
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``rdoq_lane`` (each of 2)
     - 24,370
     - 1,395
     - 2,937
   * - ``rdoq_eob_seq``
     - 12,980
     - 1,162
     - 1,653
   * - ``rdoq_context`` (trial)
     - 7,830
     - 429
     - 894
   * - ``rdoq_quant`` (2)
     - 4,258
     - 230
     - 521
   * - ``rdoq_cdf_regfile``
     - 10,140
     - 3,222
     - 1,686
   * - ``rdoq_replay`` with its context
     - 5,296
     - 665
     - 671
   * - ``rdoq_adapt``
     - 3,316
     - 277
     - 390
   * - ``rdoq_trial_buf``
     - 3,330
     - 1,153
     - 503
   * - ``rdoq_cdf_store``
     - 2,844
     - 744
     - 396
   * - ingress, level out, report, top
     - 4,500
     - 1,100
     - 640
   * - total
     - 104,660
     - 12,038
     - 13,397

A lane is far above the plan's 9,500 cells. It holds nine symbol-cost units
(2,900 cells), three 18-bit squares, four 24x17 lambda multiplies and 1,395
flops of pipeline, which is the work the specification gives it. The SLVT
share came out at 28.2%, at the cap already, because the synthesis script
maps with all three flavours.

Removing a lane takes off one lane, one quantizer, about half of the trial
context window and part of the sequencer, about 35,000 cells, which leaves
about 70,000. That is nearest the planned 54,000, so ``LANES`` was set to 1
(commit 220570b). The throughput requirement is per lane and the bench meets
it at one lane (0.914 trial coefficients a cycle against 0.745).
