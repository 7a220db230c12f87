Own clock structure
===================

The tree stage now builds the structure that design review C1 asks for.
Placement still cuts every gate into clones of 20 registers, for the scan
order and the enable repair. ``flow/cts.tcl`` merges the clones back into
whole gates (``flow/clock_gates.tcl``), cuts a gate of more than 200
registers into regional clones, and cuts a gate with less than 200 ps of
ideal-clock enable slack into clones of 40. The gates and the ungated roots
hang on a trunk of our own from the root buffer at the port, the tree
builder builds only the nets below them, and every branch is padded to the
latest unpadded branch with BUFx4 stages between its head and its subtree,
where the padding stops when the enable is low (``flow/clock_balance.tcl``).
All settings are in the CLOCK TREE section of ``flow/settings.tcl``. Nothing
in the scripts depends on the number or the names of the gates, apart from
the ``_clone_<n>`` suffix that placement gives.

All runs below start from place-8's placed database, at 2 to 4 threads on a
loaded machine, with placement parasitics and clock wires estimated on M5.
The clock check is ``scripts/check_clock.tcl`` with ``ESTIMATE_PARASITICS=1``.

Cause and fix
-------------

Trial cts-x5 failed the clock check for two reasons. Its SRAM pins were aimed
100 ps ahead of the mean register arrival, which no 80 ps skew target can
hold. And its 38 gates whose enables missed after balancing were clocked
from later nets of the trunk or the ungated branches, through a buffer each,
and their registers came up to 355 ps. The first tree of this flow, with the
trial's logic, hung up to nine gates on one BUFx4 padding net, which slowed
that net's own branch, and its registers came up to 367.4 ps.

A late gate now takes delay stages above it in place of those below, so its
registers stay where the balance put them and nothing else is loaded. A gate
with too little padding does not move its registers later
(``gate_late_limit`` is 0), and what its enable still misses goes to the
repair after the tree. With a 20 ps allowance and clones of 20 for the
critical gates (trial cts-x6), the trunk grew to 165 gates, the balance
target rose from 307.4 to 319.4 ps, and the late registers came to 354.6 ps.

The SRAM pins are aimed 15 ps ahead of the earliest register at SS
(``sram_clock_lead``), fed through one buffer halfway to a net above the
gates within 100 um, or through a tap and a buffer from one within 200 um.
The east SRAMs of the trial buffer are now fed that way (from
``clock_spine_7`` and ``clock_tap_21``). Each pin is then measured. In the
first round a late pin is hung again with its miss as a bias, and in every
round an early pin takes BUFx4 stages in front of its buffer. When every
round could hang a pin again (a trial between cts-x7 and cts-10), one pin
ended 31 ps early with no round left to correct it.

Trial cts-x7 aimed the SRAM pins at the earliest register itself. At FF the
pins then came after most of their launching flops, and 255 SRAM inputs
failed hold after the tree stage. The 15 ps lead of cts-10 brings that to
221 and FF hold TNS from -5,515.4 to -3,325.9 ps. Skew at SS still fell by
10.7 ps, because one pin of cts-x7 had ended 22 ps before its aim.

Results
-------

The tree of cts-10 passes at both corners, with every SRAM pin counted::

    PASS  insertion            332.8 ps at u_adapt.update_part[1]$_SDFF_PN0_/CLK, limit 350 ps
    PASS  skew                 62.0 ps, 270.8 to 332.8 ps, limit 80 ps
    CLOCK CHECK PASSED at SS on estimated parasitics, not a sign-off result
    PASS  insertion            233.3 ps at u_trial_buf.gather_first$_DFFE_PP_/CLK, limit 350 ps
    PASS  skew                 46.3 ps, 187.0 to 233.3 ps, limit 80 ps
    CLOCK CHECK PASSED at FF on estimated parasitics, not a sign-off result

The registers came to 287.7 to 332.8 ps at SS (mean 310.5 ps), against
257.9 to 319.8 ps in cts-9, and the SRAM pins to 270.8 to 284.8 ps. At FF the
registers came to 191.6 to 233.3 ps (mean 208.5 ps) and the SRAM pins to
187.0 to 203.1 ps, so the lead on the mean shrinks from 26 to 40 ps at SS to
5 to 21 ps at FF. The check reads the same on the database after repair.

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - cts-9 (flow before)
     - cts-x5 (trial)
     - cts-x7
     - cts-10 (this flow)
   * - SRAM aim at SS
     - 100 ps ahead of the mean
     - 100 ps ahead of the mean
     - earliest register
     - 15 ps ahead of the earliest register
   * - gates and clones
     - 507
     - 134
     - 134
     - 134
   * - skew at SS, tree
     - 105.7 ps, fail
     - 129.6 ps, fail
     - 72.7 ps
     - 62.0 ps
   * - insertion at SS, tree
     - 319.8 ps
     - 355.1 ps, fail
     - 338.2 ps
     - 332.8 ps
   * - skew at FF, tree
     - 69.6 ps
     - 80.1 ps, fail
     - 47.2 ps
     - 46.3 ps
   * - setup WNS, TNS at SS after repair
     - 0.0 ps, 0.0 ps
     - -20.1 ps, -84.8 ps
     - -10.5 ps, -22.7 ps
     - -21.4 ps, -139.8 ps
   * - hold WNS at SS after repair
     - +10.0 ps
     - +9.5 ps
     - +10.2 ps
     - +10.0 ps
   * - hold WNS, TNS at FF after repair
     - -12.3 ps, -550.0 ps
     -
     - -25.1 ps, -5,515.4 ps
     - -23.6 ps, -3,325.9 ps
   * - hold buffers of the tree stage (SS)
     - 324
     - 484
     - 391
     - 404
   * - worst gate enable slack after repair
     - +0.1 ps
     - +1.6 ps
     - +3.2 ps
     - +1.3 ps
   * - idle against load, TT, no parasitics
     - not measured (cts-8: 25.3%)
     - 20.2%
     - 21.6%
     - 21.7%

The cts-9 skew and insertion figures come from the closure pass, and its hold
buffers from its repair log. Its setup, enable slack, FF hold and arrivals
were measured again on its databases for this table. Setup and hold after repair come from a timing session on
``4_cts.odb`` with one corner loaded, in the flow mode.

Hold at FF is repaired on the global routes, so the tree stage leaves it
open. cts-10 ends with 433 endpoints under zero at FF, 221 of them SRAM
inputs (cts-9: 146 endpoints, 5 of them SRAM inputs). The SRAM pins no longer
lead by 100 ps, and their feed speeds up less than the register tree at FF,
so the SRAM write data will again need hold buffers on the global routes, as
in route-4. The skew target leaves little room for more lead: with 15 ps,
skew at SS reads 62.0 of the 80 ps, and the SRAM estimates still miss by up
to 12 ps.

Setup after repair is worse than cts-9's 0.0 ps. The worst path runs from
``m_distortion[39]`` to ``cost_b[35]`` in the lane, launched at 326.9 ps and
captured at 262.9 ps (both derated), with 21.3 ps of the difference given
back as common path pessimism. The two registers sit under different gates,
so their clock paths part at the trunk. The second setup pass after the tree
is still left out (resizer crash), and the ECO stage takes the rest.

The idle power of cts-10 on the tree netlist after repair (``4_cts.v``),
without parasitics, so an estimate::

    idle_power: idle  tree             1688    1.2499    0.5457    0.0797    1.8753
    idle_power: idle  gates             134    0.0709    0.0000    0.0067    0.0776
    idle_power: idle  sequential       9903    0.8158    0.0000    0.0390    0.8549
    idle_power: idle  combinational   69746    0.0000    0.0000    0.2890    0.2890
    idle_power: FAIL, idle 3.097 mW against load 14.288 mW, ratio 21.7% (limit 15%)

cts-x7, the same tree with other SRAM feeds, read 21.6% (3.079 against
14.273 mW). cts-10 reads 1.5 points above cts-x5: the 107 stages moved above the
38 late gates keep toggling with every enable low, and the tree's idle share
rose from 1.61 to 1.88 mW. The ungated flops still take most of the 0.85 mW
of sequential idle power, so the 15% target needs them gated in the RTL as
planned.

Not done and not checked
------------------------

- The stage's stamp lists ``flow/cts.tcl``, ``flow/cts_repair.tcl`` and
  ``flow/settings.tcl`` only. ``flow/clock_gates.tcl`` and
  ``flow/clock_balance.tcl`` must be added to ``STAGE_INPUTS_cts`` in
  ``flow/flow.mk``, or a change to them will not redo the tree.
- cts-10 ran the scripts as they stand, and a second run of them gave the
  same tree report line for line. The branch for a design without ungated
  registers has not run.
- Setup at SS misses by 21.4 ps after the tree stage, and FF hold is left to
  the global-route stage, which is likely to need more hold buffers than
  route-5's 964.
- Every gate enable meets setup only after repair. Before repair the kept
  gate clones of the end-of-block sequencer were at -92.6 ps.
- No global or detailed route, extraction, sign-off run or scan shift
  simulation on this tree. The regional and critical clones change which
  flops share a gate, but the chains were not touched.
- The estimates of the SRAM feeds still miss by up to 12 ps, and two pins
  ended 11.5 and 12.3 ps after their aim, past the 10 ps tolerance.
