Release 1.4: the RTL with dry-line reads, signed off on both revisions
======================================================================

Release 1.4 is a full-mask revision of both revisions. Its RTL mends the
stopped framer that stalled every line when its last bytes lay inside a
64-bit chunk (design review, finding 39; runs/stopped_framer.rst). Rev A is
placed and routed afresh from ``rtl/`` with the outline, floorplan and
locked limits of release 1.3, and Rev B is the metal-only change of that
layout.

Layout runs
-----------

Each run went from synthesis to Rev A's GDS in the working copy with
``make gds THREADS=8`` (about 2 min 40 s), and Rev B's change on it with
``make revb-layout``. Figures are the flow's own (slow-corner setup and
fast-corner hold after its final report, global-route overflow in tracks).

=====  ========  ===========================================  =======  =======  ========  =======================
Run    Commit    Change                                       Setup    Hold     Overflow  Outcome
=====  ========  ===========================================  =======  =======  ========  =======================
1      1537c7d   first mend, placed and routed                +0.596   +0.117   486       Rev B 28 spares
2      5ed7206   final RTL (clean clone)                      +0.673   +0.135   503       sign-off electrical
                                                                                          fails: core_rst_n
                                                                                          unbuffered
3      387f0c4   input buffer after global placement          +0.726   +0.140   654       Rev B finds no spares
                                                                                          in reach
4      --        the same with the APB reset's buffer under   +0.627   +0.140   3,222     not kept
                 dont_touch too
5      --        reset buffer after the clock-tree repair     --       --       --        Rev B finds no spares
                                                                                          in reach
6      5db8b28   reset buffer on the routed layout, before    +0.673   +0.135   503       Rev B 27 spares;
                 the routed repair                                                        signed off (below)
=====  ========  ===========================================  =======  =======  ========  =======================

Run 2 was the first ``make signoff`` of the final RTL, from a fresh clone.
Its Rev A sign-off failed one item of the electrical check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The flow's port buffering had inserted 247 input buffers and passed over
core_rst_n on this netlist, so the port met the reset synchronizer's two
flops directly. On run 1's netlist it had buffered core_rst_n. We did not
find why. A first try, not kept, gave the port a buffer after global
placement, and the repair after the clock tree removed it (3,969 buffers
removed in that repair). In run 3 the buffer was kept under dont_touch and
stayed, but the placement moved enough
that Rev B's change found no spare clusters within reach of line 0's
PEND_DONE register:

.. code-block:: text

   revb_layout: line 0: the best clusters (spare_2148_1013, spare_2160_878, near mapping) leave nets beyond their driver's reach (PEND_DONE 1355 um), so repeaters are needed

Run 4 also held the APB reset's existing buffer under dont_touch, and global
routing then overflowed by 3,222 tracks. We did not trace it, and only
core_rst_n's buffer is held in the runs after it. Inserting the buffer after
the clock-tree repair (run 5) left Rev B's change short of reach in the same
way (PEND_DONE 1,360 um). In run 6, ``flow/reset_buffers.tcl`` inserts the
buffer on the routed layout, beside the port's first load, before the routed
repair routes it. The placement is then run 2's, and Rev B's change took the
same spares as on it: Change 1 one inverter, Change 2 26 cells, lines 0 and
1 in the near mapping and lines 2 and 3 in the far one.

Global routing of run 6 leaves 503 tracks over capacity, about 260 of them
horizontal in S2's west half (x = 1,000 to 1,500 um, y = 2,000 to
2,500 um) and about 150 vertical in the west column between y = 1,750 and
2,250 um (``scripts/congestion_areas.py`` at 250 um squares). Detailed
routing ends with no violation. The flow's extraction loads 203 nets past
the routed repair's 0.27 pF (264 in release 1.3).

Sign-off
--------

Run 6's commit, 5db8b28, was cloned afresh with ``build/`` empty, and built
under ``env -i`` with an empty ``HOME`` by ``make gds revb-layout
revb-synth THREADS=8`` (4 min 22 s). The sign-off command then ran with
``--record`` on both configurations side by side, Rev B's four minutes
after Rev A's, each at 8 jobs, in place of ``make signoff``'s one after the
other, to save time. The own checks and views of ``make signoff`` ran in the
same clone by their make targets, once the sign-off run whose parasitics
they read had finished. The clean build made the same files as the working
copy:

===========================================  ====================
File                                         SHA-256
===========================================  ====================
Rev A's ``6_final.def``                      ``62d4c88e...``
Rev B's ``6_final.def``                      ``931345a2...``
synthesis of ``rtl/``                        ``29ae5ddf...``
synthesis of Rev B's RTL                     ``b487d282...``
===========================================  ====================

Rev A
~~~~~

.. code-block:: text

   SIGNOFF PASS txenc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   N/A   lock   (no lock beside the clone to compare with)
   slack setup/func/slow_1p08V_125C 0.24666 ns, u_regs.line_en[3]$_DFFE_PP0P_/Q to u_seq.take[3]$_DFF_PP0_/D
   slack hold/func/fast_1p32V_m40C 0.13022 ns, u_bist.sram_bist_bm[5]$_DFF_P_/Q to u_ilv.u_bank3.u_macro/A_BIST_BM[5]
   electrical 0 pins over (worst slew 0.4104 of 0.5952 ns at a macro's A_BIST_BM, fanout 8 of 8); port_buffers 0 ports
   ir drop/VDD 0.1465 %, drop/VSS 0.126 % (at most 3)
   drc deck ran 590 KLayout rules (main rules; extra rules left out at this size), 0 markers
   lvs 0 opens, 0 shorts, 666,867 instances, 91,619 nets and 506 ports compared; routing 0 violations, 0 of 90,243 nets open
   clocks core_clk mean arrival 2.000 ns, skew 0.330 ns; port skew 0.119 ns
   mutants all 90 % (27 of 30), survivors 2, 11, 28; control 20 of 20
   coverage lines 99.876 %, branches 99.695 %
   power total 72.32 mW on test=workload at typ_1p20V_25C (clock 19.58 mW)
   figures: synth_cells 70603 (65,080 logic), cell_area 1.4771e+06 um2

Against release 1.3, setup fell from +0.272 to +0.247 ns, now on a path from
a line enable to the sequencer's take flag, hold from +0.149 to +0.130 ns,
the mean core_clk latency from 2.014 to 2.000 ns and the skew from 0.385 to
0.330 ns, and the workload's power rose from 71.4 to 72.3 mW.

Own checks, all passed (``make -k lec lec-final check-floorplan check-spares
check-hooks check-resets check-resets-cases xprop-sim scan-sim``, then
``make check-clock``):

==========================  ===============================================
Check                       Result
==========================  ===============================================
lec                         placed netlist equivalent to ``rtl/``
lec-final                   final netlist equivalent to ``rtl/``
check-floorplan             pass, 0 failed; 53.1% of the core from
                            synthesis
check-spares                pass; 1.86% of the cell area (229 clusters);
                            every cell within 92.1 um of each spare kind
                            (NAND2 and XOR2 the farthest)
check-clock                 pass; 2.260 ns latest insertion delay, 0.356 ns
                            skew over registers and SRAM clock pins (0.347
                            ns over registers), on sign-off's slow-corner
                            parasitics
check-hooks                 pass, on the final DEF
check-resets                pass, reset domains and macro pins
check-resets-cases          pass; both bad netlists failed
xprop-sim                   pass; 11 outputs, no unknown after reset
scan-sim (final netlist)    pass; 9 chains, 11,719 of 11,719 scan flops
==========================  ===============================================

Rev B
~~~~~

.. code-block:: text

   SIGNOFF PASS txenc_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   frozen ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   goals bench_symbol_cycles 16384 (at most 16384), cells_added, removed, resized, moved 0
   slack setup 0.2453 ns (the same path as Rev A's), hold 0.13022 ns
   ir drop/VDD 0.14658 %, VSS 0.126 %; drc 590 main rules, 0 markers; lvs 0 opens, 0 shorts
   routing 0 violations, 0 of 90,266 nets open
   mutants 27 of 30 (survivors 2, 11, 28), 20 of 20; coverage lines 99.446 %, branches 99.545 %
   power 72.30 mW; synth_cells 69748 (63,568 logic)

Own checks, all passed: lec-revb (final netlist equivalent to the patched
RTL), check-base-layers (every layer below Metal1 identical to Rev A's,
666,867 DEF components and 667,504 placements compared, 25 s), check-clock
(2.261 ns, 0.356 ns), check-resets, xprop-sim on the patched RTL and
scan-sim on the final netlist (the same 9 chains). Rev B's change took one
spare for Change 1 and 26 for Change 2, lines 0 and 1 in the near mapping
and lines 2 and 3 in the far one, rerouted 57 nets, and left no routing or
antenna violation.

Views
~~~~~

``make views-reva``, ``make views-revb`` and ``make views-abstract-cases``
wrote both revisions' views and read them back: each abstract is 4,224.96 x
3,175.20 um with 504 signal pins and both supplies on TopMetal1, each
Liberty set has 434 pins with arcs and 370 clock-to-output tables in order
slow > typ > fast, and the read-back timed func at +0.673 ns setup (slow)
and +0.135 ns hold (fast), shift at +16.035 ns (Rev B +16.034 ns) and
+0.135 ns, on the layout tool's nominal extraction, not sign-off's. The slow
model gives a core_clk clock tree path of 2.091 ns at most and 1.707 ns at
least. The four bad abstracts failed the read-back, each with its own
message. The spare maps list 1,832 spare cells in 229 clusters, none used in
Rev A and 27 in Rev B.

Release runs
------------

``signoff run --release`` ran on both configurations in a fresh clone of
commit cba1e47 (RTL, flow and testbench of 5db8b28, with 23afe64's bench
refactor), placed beside the shared lock so that the lock check applied,
each with its own ``--out`` (``build/release/txenc`` and
``build/release/txenc_revb``) and 4 jobs, Rev B's two minutes after Rev A's.
The clone was built under ``env -i`` with an empty ``HOME`` by ``make gds
revb-layout revb-synth THREADS=8`` (4 min 10 s) and gave the same
``6_final.def`` hashes as above (``62d4c88e...`` and ``931345a2...``). The
release compare reads ``runs/signoff.csv`` as the sign-off runs above wrote
it. Both ran beside the kit's extra DRC rules on both layouts (below) and
the full-load sweep, which made them slower than the sign-off runs above.

.. code-block:: text

   Rev A, 2 h 05 min:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 7511 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txenc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   Rev B, 2 h 56 min:
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 3521 s
   PASS  mutants      2 of 2 items passed, 10546 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txenc_revb: 31 passed; not applicable: rebuilt, levels, faults

The figures equal the sign-off runs above: Rev A setup +0.24666 ns, hold
+0.13022 ns, IR 0.1465 % and 0.126 %, 72.318 mW, mutants 27 of 30 (survivors
2, 11 and 28) and 20 of 20, lines 99.876 % and branches 99.695 %; Rev B setup
+0.2453 ns, hold +0.13022 ns, 72.304 mW, 16,384-cycle symbols. The drc check
ran the kit's 590 main rules with no marker and notes that the extra rules
were not run, as for every design of over 10,000 cells, and that density
was not checked.

Extra DRC rules
---------------

The kit's extra rules, which whole sign-off runs leave out at this size, ran
on copies of both revisions' ``6_final.def`` and ``6_final.gds`` from the
working copy (the DEF hashes above), each with ``signoff run
signoff/txenc_drc_extra.toml --only drc -j 3 -D layout=FOLDER`` and its own
``--out``, side by side from the start, later beside the release runs and
the full-load sweep. A guard that we ran beside them stopped Rev B's run
after 48 minutes, when the machine's available memory fell to 2 GB during
the release runs; its parts had not ended, and it was not started again,
since a run takes over three hours. Rev A's run ended:

.. code-block:: text

   txenc_drc_extra, Rev A of release 1.4 (12,387 s, 3 h 26 min):
   PASS  gds/wires  0 shapes of the database are missing from the GDS
   PASS  gds/cells  0 cells differ between the GDS and the database
   PASS  deck       ran 862 KLayout rules; markers in .../drc
   figures: drc_violations=0

The verdict line reads SIGNOFF PARTIAL because ``--only drc`` runs one
check; that check passed with every rule of the deck and no marker. The SRAM
macros are black boxes, as in every DRC run, and density was not checked.

Other runs on this content
--------------------------

- ``.ci/run`` passed from a fresh clone of commit 1a2fef7 under ``env -i``
  with an empty ``HOME`` in 66 min 30 s, beside a sign-off run and the
  full-load sweep. Its testbench and placement are those of 5db8b28, since
  387f0c4's change to the placement was taken out again, and its RTL differs
  only in two comments; its lock check was not applicable there.
- Commit 23afe64 after 5db8b28 moves the stopped-framer cases' common tail
  into one task; test=starved_line and the cases alone printed the same beats
  and cycles, and Rev B's patched bench passed test=starved_line.
- ``make mutant-equiv`` proved survivors 2 and 28 equal and failed on 11
  (runs/mutants.rst).
- In the working copy on this content, ``signoff run --only lock`` passed
  on both configurations (the clone has no lock beside it).
- The five stopped-framer cases and the 12 runs passed at 2 and 4 tones a
  cycle on the final RTL (runs/stopped_framer.rst).
- ``make ilv-sweep`` on the RTL of commit cba1e47: 31 misses at I = 2,
  every other setting staged (runs/ilv_sweep.rst).
- Probes for mutant 11 on the RTL of commit cba1e47 (runs/mutants.rst).
- Commit a17ddcc starts each bench run in an initial block of its own
  (runs/ci_time.rst); the 12 runs printed the same lines as before on both
  revisions.

What was not run
----------------

- ``make signoff`` as one target: its parts ran as above, the two sign-off
  runs side by side instead of one after the other.
- The kit's extra DRC rules on Rev B's layout to their end (above).

