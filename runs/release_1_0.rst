Release 1.0: sign-off of both revisions
=======================================

This is the whole sign-off of the final layouts: Rev A from the full-load
interleaver RTL on the strip floorplan, and Rev B as the metal-only change of
that Rev A. Both were built at 8 threads from commit 8b8f40e's content,
stage by stage in the working build (synthesis, floorplan, placement, clock
tree, routing, GDS, then ``make revb-layout`` and ``make revb-synth``).
Later, one ``make signoff`` from a fresh clone rebuilt both layouts the same
and signed them off again with the same figures (Clean rebuild and make
signoff, below). The sign-off command ran on each configuration with
``--record`` (Rev A at 8 jobs, 50 minutes; Rev B at 8 jobs, 48
minutes, after a first Rev B run at 6 jobs beside Rev A's was killed by the
machine's memory limit), and the own checks of each revision followed as
``make own-checks-reva`` and ``make own-checks-revb`` run them.

Rev A
-----

.. code-block:: text

   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   slack setup/func/slow_1p08V_125C pass 0.45019 ns, u_bitx.grant[0] to u_bitx.transit_valid
   slack hold (fast corner) 0.148139 ns
   ir drop/VDD pass 0.14142 % (at most 3); ir drop/VSS pass 0.16808 %
   drc deck pass ran 590 KLayout rules (main rules; extra rules left out at this size)
   lvs opens pass 0 opens; lvs shorts pass 0 shorts
   mutants all pass 86.667 % (at least 85), 26 of 30 caught; control 20 of 20
   coverage lines 99.868 %, branches 99.662 %
   power total pass 73.5 mW on the run test=workload, corner typ_1p20V_25C

Own checks, all passed:

==========================  ===============================================
Check                       Result
==========================  ===============================================
lec, lec-final              placed and final netlists equivalent to rtl/
check-floorplan             pass; 52.9% of the core from synthesis, 55.2%
                            placed
check-spares                pass; 229 clusters, 27,423 um2, 1.86% of
                            1,473,295 um2, every cell within 100 um of each
                            kind
check-clock                 pass; 2.151 ns latest insertion delay, 0.297 ns
                            skew over 11,219 registers and 12 SRAM clock pins
check-hooks                 pass
check-resets                pass
xprop-sim                   pass; 11 outputs, no unknown after reset
scan-sim (final netlist)    pass; 9 chains, 11,622 of 11,622 scan flops
==========================  ===============================================

Rev B
-----

.. code-block:: text

   SIGNOFF PASS txenc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   goals cells_added 0, cells_removed 0, bench_symbol_cycles 16384 (at most 16384)
   slack setup 0.450376 ns, hold 0.148325 ns; nets_rerouted 66
   ir drop/VDD 0.14142 %, VSS 0.16808 %; drc 590 main rules pass; lvs pass
   mutants 26 of 30, 20 of 20; coverage lines 99.409 %, branches 99.497 %

Own checks, all passed:

==========================  ===============================================
Check                       Result
==========================  ===============================================
lec-revb                    final netlist equivalent to the patched RTL
check-base-layers           every layer below Metal1 identical, no cell
                            moved or added (23 s)
check-clock                 2.151 ns latest, 0.297 ns skew, as Rev A
check-resets                pass
xprop-sim (patched RTL)     pass
scan-sim (final netlist)    pass; the same 9 chains as Rev A
==========================  ===============================================

The change took 29 spare cells: one inverter for Change 1 and 24 gates and
four flops for Change 2 (runs/revb_eco.rst); Rev B's spare map marks the
same 29 as used. ``make views`` then wrote both revisions' views; their LEF
abstracts are identical.

Release run
-----------

``signoff run --release`` ran on both configurations after the sign-off
runs, each with its own ``--out`` (``build/release/txenc`` and
``build/release/txenc_revb``). A release runs every check, compares the
figures with ``runs/signoff.csv`` and leaves out the kit's extra DRC rules
above 10,000 cells.

.. code-block:: text

   Rev A, 7 jobs, 52 minutes:
   PASS  record       19 of 19 items passed
   SIGNOFF PASS txenc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   Rev B, 8 jobs, 52 minutes:
   PASS  record
   SIGNOFF PASS txenc_revb: 31 passed; not applicable: rebuilt, levels, faults

Both release runs gave SIGNOFF PASS.

A first Rev B release run, at 7 jobs beside Rev A's, was stopped when the
machine's free memory reached zero, before the kernel could stop either run,
and was started again on its own.

Clean rebuild and make signoff
------------------------------

The release was then rebuilt from fresh clones, with ``build/`` empty:

1. A clone of commit fd93152 ran ``make gds revb-layout revb-synth
   THREADS=8``, synthesis to both revisions' GDS, in about six minutes.
   Both final DEFs are byte for byte those of the release, with the SHA-256
   sums ``e4002520...`` (Rev A) and ``0f865dcf...`` (Rev B). The GDS files
   differ only in the dates of their library and cell headers: with those
   left out, the record streams hash alike (``7d1a7262...`` and
   ``b48d33d7...``, 16,380,874 and 16,388,343 records).
2. A clone of commit 149a03e ran ``make signoff THREADS=8`` as one target:
   synthesis, the flow, Rev B's change and synthesis, the sign-off command
   on both configurations with ``--record`` one after the other, the own
   checks of both revisions, and since commit 196d0b7 the hand-off views and
   the bad-abstract cases. Its results are below.

It printed ``signoff: PASS`` after 1 h 55 min (the largest process held
15 GB). The figures equal those of the first runs above, and
``runs/signoff.csv`` came out unchanged:

.. code-block:: text

   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS txenc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   Rev A: setup +0.450192 ns (func, slow), hold +0.148139 ns (func, fast),
          IR 0.168%, mutants 86.7% (26 of 30), control 100%, lines 99.87%,
          branches 99.66%, router violations 0, DRC 0 on the main rules
   insertion delay 2.151 ns at u_seq.slot_word[466]$_DFFE_PP_/CLK, limit 3.0 ns
   skew            0.297 ns, limit 0.6 ns
   views-abstract-cases: PASS: 4 bad abstracts failed the read-back
   signoff: PASS

Every own check passed on both revisions: lec and lec-final, the floorplan,
spare (1.86%, every cell within 92.2 um of each kind), clock, hook and reset
checks, xprop-sim and scan-sim on Rev A; lec-revb, the base-layer comparison,
the clock and reset checks, xprop-sim and scan-sim on Rev B. The views of
both revisions were written and read back, and Rev A's and Rev B's LEF
abstracts are the same byte for byte. ``make mutant-equiv``, which takes an
hour and is not part of ``make signoff``, passed on the same RTL
(runs/mutants.rst). CI (``.ci/run`` from a fresh clone with an empty HOME)
passed in 10 min 16 s on commit f807461, beside the Rev B sign-off run.

Extra DRC rules
---------------

The kit's extra rules first ran on copies of both release layouts with
``patience = 3`` and 2 jobs, beside other runs. Neither gave a result. On
Rev A the extra deck, then run as one flat part, had not finished when the
180-minute time-out stopped it (``ERROR drc, 2 of 3 items passed, 11951 s``),
and Rev B's run was stopped after 145 minutes of the deck by a guard that we
ran beside it, when the machine's free memory fell to 4 GB.

Both ran again on the same copies (``/var/cache`` folders whose DEF and GDS
hashes match the release's), side by side with nothing else heavy, each with
``signoff run signoff/txenc_drc_extra.toml --only drc -j 3 -D
layout=FOLDER`` and its own ``--out``, and ``patience = 5``. The sign-off
command now splits the extra deck into six parts, each flat on one thread.
Every rule passed on both revisions:

.. code-block:: text

   txenc_drc_extra, Rev A (17,591 s):
   PASS  gds/wires  0 shapes of the database are missing from the GDS
   PASS  gds/cells  0 cells differ between the GDS and the database
   PASS  deck       ran 862 KLayout rules; markers in .../drc_extra_reva/drc
   figures: drc_violations=0
   txenc_drc_extra, Rev B (17,889 s): the same three items pass, 862 rules,
   drc_violations=0
   note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
   note: density was not checked

Each run's verdict line reads SIGNOFF FAIL, for one item only: ``pending/*:
nothing fails under the pending row txenc_drc_extra:drc: remove the row``.
That row had listed this very check as open, so it was removed. The largest
parts of the extra deck, the latch-up rules (LU.c, LU.c1 and the well rules beside them) and
the device and seal-ring rules, took 277 to 281 and about 261 minutes. The
configuration now sets ``patience = 6`` for the next release, since 300
minutes left only some 20 to spare. The SRAM macros are the kit's black
boxes here as in every DRC run, and density was not checked.

Erratum found after the release
-------------------------------

Testbench cases added after the release (runs/reset_overlap.rst) found a
fault in release 1.0's RTL, of both revisions: an enabled line without framer
data holds the bit extractor's chunk grant, so a line after it is skipped at
every strobe while the sequencer is idle (design review finding 24). The
figures above stand for the layouts as released. The interface description
gives the erratum and its software workaround. The fix, grafted into Rev A's
routed database as a trial ECO, is in runs/reva_grant_eco.rst.

Not run
-------

- The routed repair's cost and slack comparison: see runs/clock_signoff.rst.
