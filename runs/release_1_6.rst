Release 1.6: the four-tone mend on release 1.5's layouts
========================================================

Release 1.6 changes the RTL at four tones a cycle only: the chunk packer
keeps ten chunks a line and the bit extractor joins a short last entry
before a turn reaches it (design review, finding 41; runs/framer_pause.rst).
At two tones a cycle, the built width, the RTL elaborates as release 1.5's,
so synthesis gives the same netlists and the flow the same layouts. Both
revisions were signed off again from a fresh clone of the new RTL.

Clean build
-----------

Commit 2512289 was cloned afresh beside the shared lock, with ``build/`` a
link to an empty folder, and built under ``env -i`` with an empty ``HOME``
by ``make gds revb-layout revb-synth THREADS=8`` in 4 min 2 s. It made the
same files as release 1.5's clone of commit 2e887ae:

===========================================  ====================
File                                         SHA-256
===========================================  ====================
Rev A's ``6_final.def``                      ``8805b59a...``
Rev B's ``6_final.def``                      ``2d0e51e3...``
synthesis of ``rtl/``                        ``d94a73c4...``
synthesis of Rev B's RTL                     ``4d0a349f...``
===========================================  ====================

The layout figures of release 1.5 (runs/release_1_5.rst) therefore hold
for release 1.6: global-route overflow 1,155 tracks, 0 routing violations,
115 nets over the routed repair's 0.27 pF, Rev B's change on 29 spare cells.
The layout picture of the README is of this layout.

Sign-off
--------

``make signoff THREADS=6`` then ran in the clone under ``env -i`` with an
empty ``HOME``, as one target, and ended with ``signoff: PASS`` in
1 h 9 min 28 s. From Rev A's release run on (below) that run went beside
it. Both sign-off runs wrote ``runs/signoff.csv`` again, with the same
content as release 1.5's.

.. code-block:: text

   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_symbol_cycles=16387 bench_tones_per_cycle=2 bench_strobe_latency=8 synth_cells=72668
     power_mw=70.786 setup_slack_ns=0.32209 hold_slack_ns=0.13835
   clocks core_clk mean arrival 1.914 ns (slow, func); port skew 0.138 ns
   ir drop/VDD 0.16592 %, drop/VSS 0.16733 %
   coverage lines 99.879 %, branches 99.702 %
   mutants all 90 % (27 of 30), survivors 2, 11, 28; control 100 % (20 of 20)

   SIGNOFF PASS txenc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_symbol_cycles=16384 synth_cells=72520 power_mw=70.768
     setup_slack_ns=0.32164 hold_slack_ns=0.13829
   ir drop/VSS 0.16717 %; coverage lines 99.457 %, branches 99.556 %
   mutants all 90 % (27 of 30), survivors 2, 11, 28; control 100 %

Every figure that reads the layout equals release 1.5's. Coverage moved by
less than 0.01 point, from the bench's new test and the ring-fill case's
slots. Every own check of both revisions passed again (lec, lec-final,
lec-revb, check-floorplan, check-spares, check-clock, check-hooks,
check-resets and its bad cases, check-base-layers, xprop-sim and scan-sim
of each revision), and the views of both revisions were written and read
back, with the four bad abstracts failing the read-back.

Release runs
------------

``signoff run --release`` ran in the same clone beside the shared lock,
each with its own ``--out`` (``build/release/txenc`` and
``build/release/txenc_revb``), under ``env -i`` with an empty ``HOME``:
Rev A's (4 jobs) once ``make signoff`` had written Rev A's record, and Rev
B's (6 jobs) once the target had ended.

.. code-block:: text

   Rev A, 40 min 43 s:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2433 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txenc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   Rev B, 31 min 56 s:
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txenc_revb: 31 passed; not applicable: rebuilt, levels, faults

Extra DRC rules
---------------

The kit's extra rules were not run on release 1.6's layouts: they take over
three hours a run alone, and a run beside the sign-off runs ran the machine
out of memory on release 1.5. The layouts are release 1.5's, on which the
extra rules have no result either (runs/release_1_5.rst).

Bench at four tones a cycle
---------------------------

``.ci/run`` from a fresh clone of commit 49bf937 under ``env -i`` with an
empty ``HOME`` passed in 7 min 54 s; its ``make wide-bench`` part (200
settings) passed 214 of 214 runs at four tones a cycle on each revision and
200 of 200 at two.
