Release 1.2: routing capacity, signed off on both revisions
===========================================================

Release 1.2 is a full-mask revision of Rev A that takes out most of the
global-routing overflow (runs/grt_via_stacks.rst). The apb_clk tree is built
inside the APB strip, and the rails' via stacks to the TopMetal1 straps are
built again with two cuts before global routing. The RTL is release 1.1's,
and the placement stage gives release 1.0's placed DEF as before; the graft
of the chunk-grant fix (runs/reva_grant_eco.rst) and Rev B's metal-only
change then run on the new base layout unchanged.

One ``make signoff THREADS=8`` ran in a fresh clone of commit 4e6bb71 with
``build/`` empty, in the working shell's environment. It built synthesis of
both RTLs, the base layout, the graft, Rev B's change and both GDS files,
ran the sign-off command on both configurations with ``--record``, one after
the other, then the own checks of both revisions, the hand-off views of both
and the bad-abstract cases. It printed ``signoff: PASS`` after 2 h 35 min. The
kit's extra DRC rules of release 1.1's Rev B ran beside it (last section).

The clean build made the same layouts as the working builds, byte for byte,
and commit 587e5c7, which builds the grid only once and checks it, makes
them too:

===========================================  ====================
File                                         SHA-256
===========================================  ====================
base layout's ``6_final.def``                ``f4ace469...``
Rev A's ``6_final.def`` (grafted)            ``a616aa80...``
Rev B's ``6_final.def``                      ``01e0fe9a...``
synthesis of ``rtl/``                        ``c8a56a03...``, as
                                             release 1.1's
synthesis of release 1.0's RTL               ``74b4e65d...``, as
                                             release 1.1's
===========================================  ====================

Rev A
-----

.. code-block:: text

   SIGNOFF PASS txenc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   N/A   lock   (no lock beside the clone to compare with; line shortened here)
   slack setup/func/slow_1p08V_125C 0.32839 ns, u_regs.line_en[1]$_DFFE_PP0P_/Q to u_bitx.grant_line[0]$_DFFE_PP0P_/D
   slack hold/func/fast_1p32V_m40C 0.151 ns; setup/shift/slow 15.901 ns
   electrical 0 pins over (worst slew 2.383 of 2.507 ns, load 293.3 of 300 fF, fanout 8 of 8)
   ir drop/VDD 0.14292 %, drop/VSS 0.11375 % (at most 3)
   drc deck ran 590 KLayout rules (main rules; extra rules left out at this size), 0 markers
   lvs 0 opens, 0 shorts, 671,853 instances and 90,744 nets compared; routing 0 violations, 0 of 89,368 nets open
   gatesim synth and final, every test, pass from seed1, seed2, seed3, ones
   mutants all 86.667 % (26 of 30), survivors 2, 10, 28, 30; control 20 of 20
   coverage lines 99.868 %, branches 99.662 %
   power total 69.24 mW on test=workload at typ_1p20V_25C (clock 17.05 mW)
   figures: synth_cells 68252 (61,755 logic), clock_latency 1.945 ns, clock_skew 0.292 ns, utilisation 55.78 %

Against release 1.1, setup fell from +0.381 to +0.328 ns on the same graft
path, hold stayed at +0.15 ns, the VSS drop fell from 0.168 to 0.114% and
the VDD drop rose from 0.141 to 0.143%, and the workload's power fell from
73.5 to 69.2 mW, with the apb_clk tree 480 buffers smaller. The main DRC
rules and LVS passed on the two-cut stacks.

Own checks, all passed:

==========================  ===============================================
Check                       Result
==========================  ===============================================
lec                         placed netlist equivalent to release 1.0's RTL,
                            from which it was synthesized
lec-final                   grafted final netlist equivalent to ``rtl/``
check-floorplan             pass, 0 failed
check-spares                pass; 1.88% of the cell area (229 clusters);
                            every cell within 92.5 um of each spare kind
                            (NAND2 the farthest)
check-clock                 pass; 2.171 ns latest insertion delay, 0.354 ns
                            skew over registers and SRAM clock pins (0.307
                            ns over registers), on sign-off's slow-corner
                            parasitics
check-hooks                 pass, on the final DEF
check-resets                pass
xprop-sim                   pass; 11 outputs, no unknown after reset
scan-sim (final netlist)    pass; 9 chains, 11,622 of 11,622 scan flops
==========================  ===============================================

Rev B
-----

.. code-block:: text

   SIGNOFF PASS txenc_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   frozen ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   goals bench_symbol_cycles 16384 (at most 16384), cells_added 0
   slack setup 0.3279 ns (the graft's path), hold 0.15117 ns
   ir drop/VDD 0.14217 %, VSS 0.11367 %; drc 590 main rules, 0 markers; lvs 0 opens, 0 shorts
   routing 0 violations, 0 of 89,393 nets open
   mutants 26 of 30, 20 of 20; coverage lines 99.409 %, branches 99.497 %
   power 69.23 mW; synth_cells 68269 (61,693 logic)

Own checks, all passed: lec-revb (final netlist equivalent to the patched
RTL), check-base-layers (every layer below Metal1 identical to Rev A's,
671,853 DEF components and 672,490 placements compared, 41 s), check-clock
(2.171 ns, 0.354 ns), check-resets, xprop-sim on the patched RTL and
scan-sim on the final netlist (the same 9 chains). Rev B's change took one
spare for Change 1 and 28 for Change 2 (24 gates and four flops), as in
release 1.1, with 59 nets changed and no routing or antenna violation.

Views
-----

``make views`` wrote both revisions' views and read them back: each
abstract is 4,224.96 x 3,175.20 um with 504 signal pins and both supplies on
TopMetal1, each Liberty set has 434 pins with arcs and 370 clock-to-output
tables in order slow > typ > fast, and the read-back timed func at +0.767 ns
setup (slow) and +0.091 ns hold (fast), shift at +16.09 ns and +0.090 ns, on
the layout tool's nominal extraction, not sign-off's. The slow model gives a
core_clk clock tree path of 1.997 ns at most and 1.630 ns at least. The four
bad abstracts failed the read-back, each with its own message.

Release run
-----------

``signoff run --release`` then ran in the same clone on both
configurations, each with its own ``--out`` (``build/release/txenc`` and
``build/release/txenc_revb``), at 8 jobs. A release runs every check and
compares the figures with ``runs/signoff.csv``, which the ``make signoff``
run had just written. Rev B's run started ten minutes after Rev A's. When
both had reached their DRC and LVS steps, 2.4 GB of the machine's 47 GB
were left, so Rev B's run was stopped after 43 minutes, with every check
that had ended passed, and started again at once.

.. code-block:: text

   Rev A, 1 h 06 min:
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txenc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Rev B's second run had not finished when this record was written.

Other runs on this content
--------------------------

- Before the whole run, sign-off's slack, clocks, electrical, IR and
  routing checks (``--only``) passed on the working build of Rev A, and the
  same with the frozen check on Rev B (runs/grt_via_stacks.rst).
- ``make reva-overflow`` routed the final databases afresh: 126 tracks for
  the base layout and 132 for Rev A, against 452 and 485 in release 1.1.
- ``.ci/run`` passed from a fresh clone of commit e671ff8 under ``env -i``
  with an empty ``HOME`` in 16 min 41 s, beside both release runs; its lock
  check was not applicable there. In the working copy, ``signoff run
  --only lock`` passed on both configurations.

What was not run
----------------

The kit's extra DRC rules were not run on release 1.2's layouts; each run
takes about five hours at three jobs. ``make mutant-equiv`` was not run
again: the RTL and its mutants are release 1.1's, where it passed
(runs/release_1_1.rst).

The kit's extra rules on release 1.1's Rev B, left open in that release,
were started on a copy of its final DEF and GDS (``af72d4ee...``) with
``signoff run signoff/txenc_drc_extra.toml --only drc -j 3 -D
layout=FOLDER``. The run was stopped after 3 h 40 min, when release 1.2's
release runs needed its 16 GB. Of the deck's six extra parts, four had
finished, each with no marker: the latch-up rules LU.a, LU.d and LU.d1 and
the part with the metal rules (M1.c and on). The two longest, which took
4 h 39 min and more on release 1.1's Rev A, had not, so release 1.1's Rev B
extra rules stay open.
