Release 1.1: the chunk-grant fix, signed off on both revisions
==============================================================

Release 1.1 fixes the erratum of release 1.0 (design review finding 24): the
bit extractor granted its chunk transfer to lines that had no chunk to send,
so an enabled line without framer data could hold back the others. ``rtl/``
now grants only lines that offer a chunk. The layout keeps release 1.0's
placement and routing: the flow builds release 1.0's layout from release
1.0's RTL and grafts the grant registers' new fan-in cone into its routed
database (runs/reva_grant_eco.rst, section In the release flow). Rev B is
its metal-only change on that grafted layout, as before.

One ``make signoff THREADS=8`` ran in a fresh clone of commit d5ac95a, with
``build/`` empty and an empty ``HOME``, under ``env -i`` with only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PDK`` set. It built synthesis of
both RTLs, release 1.0's layout, the graft, Rev B's change and both GDS
files in about 6 minutes, ran the sign-off command on both configurations
with ``--record``, one after the other, then the own checks of both
revisions, the hand-off views of both and the bad-abstract cases. It printed
``signoff: PASS`` after 1 h 51 min.

The clean build made the same layouts as the working build, byte for byte:

===========================================  ====================
File                                         SHA-256
===========================================  ====================
release 1.0's ``6_final.def`` (the base)     ``e4002520...``, as
                                             release 1.0's Rev A
Rev A's ``6_final.def`` (grafted)            ``b360df7d...``
Rev B's ``6_final.def``                      ``af72d4ee...``
synthesis of ``rtl/``                        ``c8a56a03...``
synthesis of release 1.0's RTL               ``74b4e65d...``, as
                                             release 1.0's
===========================================  ====================

Rev A
-----

.. code-block:: text

   SIGNOFF PASS txenc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   N/A   lock   (no lock beside the clone to compare with; line shortened here)
   slack setup/func/slow_1p08V_125C 0.38077 ns, u_regs.line_en[1]$_DFFE_PP0P_/Q to u_bitx.grant_line[0]$_DFFE_PP0P_/D
   slack hold/func/fast_1p32V_m40C 0.148 ns; setup/shift/slow 15.585 ns
   electrical 0 pins over (worst slew 2.438 of 2.507 ns, load 287.9 of 300 fF, fanout 8 of 8)
   ir drop/VDD 0.14142 %, drop/VSS 0.16808 % (at most 3)
   drc deck ran 590 KLayout rules (main rules; extra rules left out at this size), 0 markers
   lvs 0 opens, 0 shorts; routing 0 violations, 0 of 89,900 nets open
   gatesim synth/test=starved_line and final/test=starved_line pass from seed1, seed2, seed3, ones
   mutants all 86.667 % (26 of 30), survivors 2, 10, 28, 30; control 20 of 20
   coverage lines 99.868 %, branches 99.662 %
   power total 73.51 mW on test=workload at typ_1p20V_25C
   figures: synth_cells 68252 (61,755 logic), clock_latency 1.935 ns, clock_skew 0.353 ns

The lock check is not applicable in the clone, which has no lock beside it
to compare with; in the working copy it passed (``make ci``, 2 of 2 items).
The worst setup path is now the graft's, +0.381 ns against release 1.0's
+0.450 ns (``u_bitx.grant[0]`` to ``u_bitx.transit_valid``); the trial's
sign-off probe had found the same path and figure. Hold, IR drop and the
clock tree are release 1.0's.

Own checks, all passed:

==========================  ===============================================
Check                       Result
==========================  ===============================================
lec                         placed netlist equivalent to release 1.0's RTL,
                            from which it was synthesized
lec-final                   grafted final netlist equivalent to ``rtl/``
check-floorplan             pass
check-spares                pass; every cell within 92.2 um of each spare
                            kind (229 clusters); the graft took no spare
check-clock                 pass; 2.151 ns latest insertion delay, 0.297 ns
                            skew, as release 1.0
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
   goals bench_symbol_cycles 16384 (at most 16384), cells added, removed, resized, moved 0
   slack setup 0.37983 ns (the graft's path), hold 0.14819 ns; nets_rerouted 65
   ir drop/VDD 0.14142 %, VSS 0.16808 %; drc 590 main rules, 0 markers; lvs 0 opens, 0 shorts
   mutants 26 of 30, 20 of 20; coverage lines 99.409 %, branches 99.497 %
   power 73.49 mW; synth_cells 68269 (61,693 logic)

Own checks, all passed: lec-revb (final netlist equivalent to the patched
RTL), check-base-layers (every layer below Metal1 identical to Rev A's,
668,289 DEF components and 668,926 placements compared, 33 s), check-clock
(2.151 ns, 0.297 ns), check-resets, xprop-sim on the patched RTL and
scan-sim on the final netlist (the same 9 chains). Rev B's change took the
same 29 spare cells as in release 1.0 (one for Change 1, 24 gates and four
flops for Change 2), since the graft used none.

Views
-----

``make views`` wrote both revisions' views and read them back: each
abstract is 4,224.96 x 3,175.20 um with 504 signal pins and both supplies on
TopMetal1, each Liberty set has 434 pins with arcs and 370 clock-to-output
tables in order slow > typ > fast, and the read-back timed func at +0.780 ns
setup (slow) and +0.134 ns hold (fast), shift at +15.67 ns and +0.134 ns;
these are the flow's extraction, not sign-off's. The four bad abstracts
failed the read-back, each with its own message.

Release run
-----------

``signoff run --release`` then ran in the same clone on both
configurations, one after the other, each with its own ``--out``
(``build/release/txenc`` and ``build/release/txenc_revb``), at 8 jobs. A
release runs every check and compares the figures with ``runs/signoff.csv``,
which the ``make signoff`` run had just written:

.. code-block:: text

   Rev A, 51 min:
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txenc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   Rev B, 56 min:
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txenc_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Both release runs gave SIGNOFF PASS. They leave out the kit's extra DRC
rules above 10,000 cells, as every whole run does (next section).

Extra DRC rules
---------------

The kit's extra rules ran once on Rev A's release layout, with ``signoff
run signoff/txenc_drc_extra.toml --only drc -j 3 -D layout=FOLDER`` and an
``--out`` of its own, ``patience = 6``. FOLDER held copies of the grafted
``6_final.def`` and ``6_final.gds`` that the trial's build had made, since
the run had to start before the release flow existed to finish in the
session; it ran beside ``make signoff``, the release runs and CI. The DEF
is byte for byte Rev A's of the clean build (``b360df7d...``), and
``scripts/gds_records.py``, which hashes a GDS record stream without the
dates of its headers, gives that GDS and the clean build's the same hash
(``4144a196...``, 16,405,221 records). The script gives release 1.0's Rev A
another hash and fails, and it fails on a truncated copy.

.. code-block:: text

   txenc_drc_extra, Rev A of release 1.1 (19,124 s, 5 h 19 min):
   PASS  gds/wires  0 shapes of the database are missing from the GDS
   PASS  gds/cells  0 cells differ between the GDS and the database
   PASS  deck       ran 862 KLayout rules; markers in .../drc_extra_reva/drc
   figures: drc_violations=0
   SIGNOFF PARTIAL txenc_drc_extra (not signed off): 1 passed; not run: (every other check)

The verdict line reads PARTIAL because ``--only drc`` runs one check; the
drc check itself passed, with every rule of the deck and no marker. The six
parts ran flat on three jobs; one of the two long ones took 16,713 s and the other ended the run.

Rev B's extra-rule run was not made for release 1.1. A run takes about
five hours at three jobs and up to some 15 GB, and a second one beside Rev
A's and the sign-off runs of ``make signoff`` would have taken the machine's
47 GB; after ``make signoff`` there was no longer time for five hours.
Release 1.0's Rev B passed all 862 rules, and release 1.1's Rev B differs
from release 1.1's Rev A only in Metal1 and above (``make
check-base-layers``), as release 1.0's did from its Rev A. That is an
argument, not a run, so Rev B's extra rules stay open for release 1.1.

Other runs on this content
--------------------------

- ``make ci`` passed in the working build in 9.5 minutes on commit d62bb00,
  and ``.ci/run`` passed from a fresh clone of commit eabaa91 with an
  empty ``HOME`` in 11 min 43 s, beside the release run and the extra-rule
  DRC run below; its lock check was not applicable there either.
- ``make mutant-equiv THREADS=2 MUTANT_WALL=2400`` passed on commit d5ac95a
  in 75.6 minutes: 10 proved equal by the equivalence checker; 2, 28 and 30
  left undecided or unequal by it (exit 2, 2 and 1, as in runs/mutants.rst)
  and proved equal by their open k-induction proofs.
- ``make graft-cone-cases`` failed on its bad copy as it should
  (runs/reva_grant_eco.rst).
