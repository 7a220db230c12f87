First placements and the setup paths they showed
=================================================

place-1 placed the one-lane netlist of commit 220570b on the 207.36 x
129.6 um floorplan (12 strap pitches, 53.5% at the floorplan). The flow's
own report gave a worst slack of -251 ps and a total of -893 ns, but every
path in it started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_trial_buf.g_sram[0].u_sram.write_data_q[83]$_DFF_P_
                                   -251.32   slack (VIOLATED)

The placement script had lifted the case analysis on ``scan_en`` so that its
net would be buffered, which timed one input into 10,000 scan flops at
1 GHz. The flow now reads the SDC in its ``flow`` mode, where ``scan_en`` is
free with a five-cycle setup multicycle, and sign-off holds it in each mode.
The same run left 22,680 supply pins of repair buffers unconnected, so the
stage now runs ``global_connect`` before it writes the database.

Timed in the func mode, place-1 showed the real paths:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
   * - lane
     - 804
     - -165
   * - sequencer
     - 251
     - -191
   * - replay
     - 18
     - -236
   * - trial pipeline, other
     - 18
     - -210
   * - adaptation
     - 62
     - -153

The causes were in the RTL. The lane subtracted CDF values in the cycle of
the register-file read, the sequencer built the skip cost from a 13:1 mux
in one cycle, the trial contexts chained a header mux into the window read,
and the replay ran its context logic into the symbol registers. The trial
pipeline gained a stage (P1) and the replay now registers contexts a cycle
ahead (commits 3d99ec9 and 7e6e1a4). Synthesis then gave -16 ps.

place-2 (commit 7e6e1a4 with the case changes of 19109aa, which do not touch
the RTL) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS, func mode (ps)
     - -236.3
     - -61.7
   * - TNS (ns)
     - -67.6
     - -19.2
   * - failing endpoints
     - 1,153
     - 698
   * - utilization after repair
     - 59.8%
     - 51.4%
   * - SLVT share
     - 20.9%
     - 21.0%
   * - global-route overflow
     - 0
     - 0

What is left is the lambda multiply of the lane (``s_lambda`` through a
buffer tree into the 17x12 partial products) and the J choice. A second
repair pass with a 20 ps margin on the place-2 database reached -48.4 ps,
so the placement stage now runs it.

place-3 placed the RTL of commit 083d5dc, with the ten dead base contexts
removed from the register file, through the placement stage of commit
252184f with its second repair pass. Later commits up to the README's only
remove an unused package and an unconnected port, which synthesis already
dropped. Setup now has margin at SS in the func mode (the project's own
sta script on build/pnr/3_place.odb, with placement parasitics)::

    worst slack max 20.8
    tns max 0.0
    Startpoint: u_trial.s_lambda[6]$_DFF_P_
    Endpoint: u_trial.g_lane[0].u_lane.m_product_low[18]$_DFF_P_
                                  20.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - WNS, func mode (ps)
     - -61.7
     - +20.8
   * - TNS (ns)
     - -19.2
     - 0
   * - cells after repair
     - 76,914
     - 73,068
   * - utilization after repair
     - 51.4%
     - 58.6%
   * - SLVT share of cells
     - 21.0%
     - 23.8%
   * - global-route overflow
     - 0
     - 0

The early sign-off run (``signoff run --early``) on the place-3 database
passed lock, placement (taps), sdc, constrained and exceptions. Hold has not
been repaired and no clock tree is built, so these figures use ideal clocks.

place-4 is the CI run of commit a28a550 on a clean clone with an empty
HOME, at eight threads where place-3 ran at six. Its netlist differs from
place-3's only by the removed package and port, which synthesis had already
dropped, yet the placement differs with the thread count: +5.4 ps worst
setup, no negative slack, 74,750 cells and 23.1% SLVT. All five CI steps
passed in 32 minutes.
