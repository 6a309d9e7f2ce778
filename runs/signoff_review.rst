Sign-off of the review fixes and the repair on the routed layout
================================================================

The RTL with the five review fixes (merged at ecd4873) was taken through
the flow with eight threads and ``make signoff`` was run on it whole, with
twelve threads, from commit cd898c8 (the layout's inputs are those of
ecd4873; the project's own checks at the end of the target ran from 73a973f,
whose changes to them print the same lines). The run took 98 minutes.

Run 1: the whole run
--------------------

27 checks passed and three failed:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst _056604_/A 2.695 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer29896/Y 306.9 fF (at most 300)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.25431 ns (at least 0), u_bist.sel_capture[1]$_DFF_PP0_/Q
                to u_bist.bist_dout[30]$_DFF_PP0_/D; 1 of 25572 endpoints miss
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row txenc:record: remove the row

DRC (main rules), LVS, IR, routing, antennas, crossings, equivalence of the
RTL and the netlists, gate simulation, mutants (27 of 30, 19 of 20),
coverage and the bench passed. Of the project's own checks at the end,
equivalence, check-floorplan, check-clock (1.623 ns latest insertion, 0.490
ns skew), check-hooks, check-resets, xprop-sim and scan-sim passed, and
check-spares failed its share (4.85%), as listed in signoff/pending.

The failing path is the BIST read mux, from the select register to the
output register across the die. The flow's final report gave it +0.727 ns.
Timing the same database in the layout tool, we found three differences to
sign-off:

* The platform's estimate script sets Via1 to Via4 to 2 ohms, and the
  command also writes that value into the database, so the flow's extraction
  used it. The technology LEF gives 20 ohms, which sign-off's extraction
  sets. With the LEF's values the path read -0.035 ns in place of +0.125 ns
  (both with the capacitance raised as below).
* Sign-off's slow corner takes the rule file's capacitance times 1.12
  (its corners note), the flow's extraction the nominal value.
* Repairs had driven 140 to 230 fF of wire with sg13g2_buf_1 and
  sg13g2_a22oi_1, where each 12% of load costs 0.1 to 0.15 ns a stage.

Fix
---

``flow/parasitics.tcl`` takes the platform's values and puts the LEF's via
resistances back, for every stage's estimates and the extraction. The
repairs keep a tenth of each slew and load limit in hand and no longer use
sg13g2_buf_1. A new step after detailed routing, ``flow/routed_repair.tcl``,
repairs on extracted parasitics, routes the changes and extracts again, and
keeps a round only if it gains.

The runs below were made in a separate checkout and judged with
``signoff run --only parasitics,slack,electrical``. The settings of try 3
were then committed as 5e28239.

==========  ======================================  ==================================
Try         Routed repair                           Sign-off slack and electrical
==========  ======================================  ==================================
1           extraction with 12% more capacitance,   stopped in the flow: the repair
            margin 0.25 ns                          refuses that extraction
                                                    (tools/logs/routed_repair.txt)
2           nominal extraction, setup margin        3 setup endpoints miss, worst
            0.6 ns, slew and load limits at 90%     -0.229 ns (BIST write data to a
                                                    table macro, through buf_1
                                                    repeaters); electrical passes
3           as 2 with sg13g2_buf_1 barred and       pass: setup +0.159 ns, hold
            setup margin 0.8 ns                     +0.137 ns, no slew or load over
==========  ======================================  ==================================

In try 3 the repair started from setup slack 0.638 ns, hold 0.022 ns and 765
pins at or over the session's 90% limits, and kept two rounds, ending at
0.642 ns, 0.143 ns and 2 pins. Global routing left 2,516 tracks of overflow
(922 in run 1), at the same APB strip, and detailed routing ended with no
violation. The design area is 7.319 mm2 (7.283 in run 1) and the signal wire
9.09 m (8.53 m).

What stays open
---------------

The whole run on the layout of try 3 is recorded in runs/signoff_final.rst.
The setup margin of the routed repair was set from one layout's
differences; a different placement may need more. The spare share stays
open.
