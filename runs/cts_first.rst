First clock tree
================

cts-1 built the clock tree on the place-3 database with ``make cts``
(flow/cts.tcl): SLVT buffers, clock wires estimated on M5, the SRAM clock
pins taken off the tree and hung on the leaf net of their own wrapper's
registers afterwards, and the port budgets read again from the mean clock
arrival once the tree existed. No timing repair ran after the tree.

From build/pnr/reports/4_cts.rpt::

     302.95         network latency u_trial.u_eob_seq.run_rate[26]$_SDFF_PP0_/CLK
             507.25 network latency u_trial_buf.g_sram[0].u_sram.u_macro/clk
             204.30 skew
     414.66 source latency u_trial_buf.queue_count[1]$_SDFFE_PN0P_/CLK ^
    -165.97 target latency u_trial.u_back_gate.u_icg/CLK ^
    u_ingress.u_skid.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) -109.86 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - cts-1
   * - insertion delay at SS, registers
     - 350 ps
     - 303 to 415 ps
   * - insertion delay at SS, SRAM clock pins
     - 350 ps
     - up to 507 ps
   * - skew
     - 80 ps
     - 204 ps (279 ps setup skew to a gate's clock pin)
   * - setup WNS
     - 0
     - -109.9 ps, at clock-gate enables
   * - hold WNS
     - 0
     - -98.6 ps, before hold repair

The tree misses both clock targets. The clock gates sit about 166 ps from
the root, while the registers behind them reach 300 to 415 ps, so every
gate enable path loses the difference, and the gated and free branches are
not balanced against each other. The SRAM pins sit 90 ps below their
wrapper registers on the same leaf net, which is wire on M5 from the leaf
buffer to the macro's west edge. The next runs have to shorten and balance
the tree (fewer levels below the gates, the gates placed near their
registers, a lower target for the free branches) before timing repair and
hold repair; this run decides only that the stock settings are not enough.

cts-2 repeated cts-1 with ``-balance_levels -sink_clustering_size 24
-sink_clustering_max_diameter 40`` added to ``clock_tree_synthesis``, as a
one-off variant of the stage (the committed stage keeps the cts-1 options).
It made every figure worse:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
   * - insertion delay at SS
     - 303 to 507 ps
     - 296 to 554 ps
   * - skew
     - 204 ps
     - 258 ps
   * - setup WNS
     - -109.9 ps
     - -121.7 ps
   * - hold WNS
     - -98.6 ps
     - -169.2 ps

Balancing levels lengthened the free branches toward the gated ones instead
of shortening the gated ones, so the options stay as in cts-1. The fix has
to come from where the gates and their registers sit.
