Release 1.5: the RTL that joins short chunks, signed off on both revisions
=========================================================================

Release 1.5 is a full-mask revision of both revisions. Its RTL mends the
staged turn that lost a cycle after its framer had paused between beats
(design review, finding 40; runs/framer_pause.rst). Rev A is placed and
routed afresh from ``rtl/`` with the outline, floorplan and locked limits
of release 1.4, and Rev B is the metal-only change of that layout.

Layout runs
-----------

Each run went from synthesis to Rev A's GDS and Rev B's change in the
working copy with ``make gds revb-layout revb-synth THREADS=8``. Figures
are the flow's own: slow-corner setup and fast-corner hold after the routed
repair, and global-route overflow in tracks.

=====  ========  ==========================================  =======  =======  ========  ===========================
Run    Commit    Change                                      Setup    Hold     Overflow  Outcome
=====  ========  ==========================================  =======  =======  ========  ===========================
1      8eae56c   the mend, placed and routed                 +0.726   +0.129   236       Rev B's change stopped
2      b990f9e   plane flip written as a kept net            +0.813   +0.127   1,155     Rev B 29 spares; signed
                                                                                         off (below)
=====  ========  ==========================================  =======  =======  ========  ===========================

Synthesis of run 1's RTL gave 72,663 cells (66,047 logic) and of run 2's
72,668 (66,649 logic). In run 1 Rev B's change stopped before it changed
anything:

.. code-block:: text

   revb_layout: line 1: no load of flip leads to u_seq.swap_mask[1]$_DFFE_PP0P_

Change 2 splits the net flip, the D input of ``u_seq.pend_clear[l]``, and
moves its branches that lead to the plane and swap-mark registers to the
allowed swap (specification, Rev B). In run 1's synthesized netlist the
next state of ``u_seq.swap_mask[1]`` was an o21ai of flip's two inputs and
the register itself, not a gate on flip, so no branch of flip led there.
The RTL had written both updates from apply under start, which left the
form to synthesis. Commit b990f9e writes them through flip, which equals
apply in the start cycle, and marks flip ``(* keep *)``; function is
unchanged, and Rev B's patches were written again for the new context. In
run 2 every line's swap gates took flip's branches, all four lines in the
far mapping:

.. code-block:: text

   revb_layout: change 2, line 0: far mapping, swap gates in spare_2410_878, flag in spare_2285_878, 1 pins moved off flip, longest net 67% of its reach
   revb_layout: change 2, line 1: far mapping, swap gates in spare_2410_747, flag in spare_2285_747, 1 pins moved off flip, longest net 73% of its reach
   revb_layout: change 2, line 2: far mapping, swap gates in spare_2535_878, flag in spare_2160_878, 1 pins moved off flip, longest net 72% of its reach
   revb_layout: change 2, line 3: far mapping, swap gates in spare_2535_747, flag in spare_2160_747, 1 pins moved off flip, longest net 95% of its reach
   revb_layout: change 1: spare_3907_993_inv0, 15.8 um from u_seq.line_gap$_DFF_PP0_
   revb_layout: change 2 uses 28 spare cells of the 30 allowed
   revb_layout: change 1 uses 1 spare cells of the 30 allowed
   revb_layout: 56 nets changed, 51 of them with loads to route
   revb_layout: slew, load and fanout beyond 2.25 ns, 0.27 pF and 8: Rev A 0, 115 and 0, Rev B 0, 115 and 0
   revb_layout: 0 routing violations, 0 antenna violations

Line 3's longest net, its PEND_DONE wire of 1,138 um, uses 95% of the
script's reach estimate. ``flow/reset_buffers.tcl`` found both reset ports
buffered and inserted no buffer. No script or patch of an ECO or metal
change fell out of use with this layout: Rev B's change script and both Rev
B patches run in the build, the reset-buffer step still runs in the flow,
and the graft files of releases 1.1 and 1.2 stay outside the build as the
README's section Retired ECO scripts lists them.

Global routing of run 2 leaves 1,155 tracks over the adjusted capacity on
1,116 gcell edges, none of them short of tracks, 909 vertical and
246 horizontal (``scripts/congestion_areas.py`` at 250 um squares):

.. code-block:: text

   (0, 1250) V: 595
   (250, 1250) V: 239
   (2000, 750) H: 150
   (2000, 500) H: 51
   (2000, 1000) V: 23
   (1750, 750) H: 22
   (0, 1000) V: 17

The west column between y = 1,250 and 1,500 um holds 834 of them, mostly on
Metal2, over a block of logic cells without a register among them; the
router's tightest gcell is at (288, 2174) um at 103%. Run 1's placement of a
netlist that differed only in the kept flip overflowed by 236 tracks. We
did not trace the nets of the west column's block. Detailed routing ended
with 0 violations, and the flow's extraction loads 115 nets past the routed
repair's 0.27 pF (203 in release 1.4).

Clean build
-----------

Commit 2e887ae was cloned afresh beside the shared lock, with ``build/`` a
link to an empty folder, and built under ``env -i`` with an empty ``HOME``
by ``make gds revb-layout revb-synth THREADS=8`` in 4 min 43 s. It made the
same files as the working copy's run 2:

===========================================  ====================
File                                         SHA-256
===========================================  ====================
Rev A's ``6_final.def``                      ``8805b59a...``
Rev B's ``6_final.def``                      ``2d0e51e3...``
synthesis of ``rtl/``                        ``d94a73c4...``
synthesis of Rev B's RTL                     ``4d0a349f...``
===========================================  ====================

Sign-off
--------

``make signoff THREADS=6`` then ran in the clone under ``env -i`` with an
empty ``HOME``. Its first run is not the record: beside it ran the kit's
extra DRC rules on copies of both layouts, the full-load sweep and, from
its Rev B part on, Rev A's release run. The machine's memory ran out during
Rev B's sign-off run, after its sdc check (1,275 s), and the kernel killed
that run's process; a guard of ours had stopped both extra-rule runs by then
(below). Rev A's sign-off, every own check of both revisions and the views
had passed in it, and the target ended with ``signoff: FAIL``.

``make signoff THREADS=6`` ran again as one target in the same clone, beside
Rev A's release run for its first half and nothing else, and ended with
``signoff: PASS`` in 65 min 48 s. The sign-off runs wrote
``runs/signoff.csv``, which this commit's record holds.

Rev A
~~~~~

.. code-block:: text

   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lock 2 of 2 (the shared lock beside the clone)
   slack setup/func/slow_1p08V_125C 0.32209 ns, u_bist.sel_capture[1]$_DFF_PP0_/Q to u_bist.bist_dout[31]$_DFF_PP0_/D
   slack hold/func/fast_1p32V_m40C 0.13835 ns, scan_in[6] to u_tbl.u_order3.read_done$_DFF_PP0_/SCD
   electrical 0 pins over (worst slew remap35012/B 2.371 of 2.507 ns, capacitance 62.29 of 64 fF at a macro's A_DOUT)
   ir drop/VDD 0.16592 %, drop/VSS 0.16733 % (at most 3)
   drc deck ran 590 KLayout rules (main rules; extra rules left out at this size), 0 markers
   lvs 0 opens, 0 shorts, 665,575 instances, 93,894 nets and 506 ports compared; routing 0 violations, 0 of 92,518 nets open
   clocks core_clk mean arrival 1.914 ns, skew 0.282 ns; port skew 0.138 ns
   mutants all 90 % (27 of 30), survivors 2, 11, 28; control 20 of 20
   coverage lines 99.877 %, branches 99.700 %
   power 70.79 mW on test=workload at typ_1p20V_25C (clock 17.70 mW)
   figures: synth_cells 72668 (66,649 logic), cell_area 1.4917e+06 um2, utilisation 56.0 %

Against release 1.4, setup rose from +0.247 to +0.322 ns, now on a BIST
capture path, hold from +0.130 to +0.138 ns, the mean core_clk latency fell
from 2.000 to 1.914 ns and the skew from 0.330 to 0.282 ns, and the
workload's power fell from 72.3 to 70.8 mW.

Own checks of Rev A, all passed (``make signoff``'s ``own-checks-reva``):

==========================  ===============================================
Check                       Result
==========================  ===============================================
lec                         placed netlist equivalent to ``rtl/``
lec-final                   final netlist equivalent to ``rtl/``
check-floorplan             pass; 53.2% of the core from synthesis, 55.6%
                            placed
check-spares                pass; 1.84% of the cell area (229 clusters);
                            every cell within 92.1 um of each spare kind
                            (INV0 and NAND2 the farthest)
check-clock                 pass; 2.151 ns latest insertion delay, 0.385 ns
                            skew over registers and SRAM clock pins (0.296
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

   SIGNOFF PASS txenc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   goals bench_symbol_cycles 16384 (at most 16384), cells_added, removed, resized, moved 0
   slack setup 0.32164 ns (the same path as Rev A's), hold 0.13829 ns
   ir drop/VDD 0.16592 %, VSS 0.16717 %; drc 590 main rules, 0 markers; lvs 0 opens, 0 shorts
   routing 0 violations, 0 of 92,543 nets open
   mutants 27 of 30 (survivors 2, 11, 28), 20 of 20; coverage lines 99.450 %, branches 99.553 %
   power 70.77 mW; synth_cells 72520 (65,919 logic)

Own checks of Rev B, all passed: lec-revb (final netlist equivalent to the
patched RTL), check-base-layers (every layer below Metal1 identical to Rev
A's, 665,575 DEF components and 666,212 placements compared, 32 s),
check-clock (2.151 ns, 0.385 ns), check-resets, xprop-sim on the patched RTL
and scan-sim on the final netlist (the same 9 chains).

Views
~~~~~

``make signoff`` wrote both revisions' views and read them back, and ran
``make views-abstract-cases``: each abstract is 4,224.96 x 3,175.20 um with
504 signal pins and both supplies on TopMetal1, each Liberty set has 434
pins with arcs and 370 clock-to-output tables in order slow > typ > fast,
and the read-back timed func at +0.813 ns setup (slow) and +0.127 ns hold
(fast), shift at +15.682 ns (Rev B +15.680 ns) and +0.127 ns, on the layout
tool's nominal extraction, not sign-off's. The slow model gives a core_clk
clock tree path of 1.991 ns at most and 1.585 ns at least (1.339 and 1.038
ns typical, 0.960 and 0.711 ns fast). The four bad abstracts failed the
read-back, each with its own message. The spare maps list 1,832 spare cells
in 229 clusters, none used in Rev A and 29 in Rev B.

Release runs
------------

``signoff run --release`` ran in the same clone beside the shared lock,
each with its own ``--out`` (``build/release/txenc`` and
``build/release/txenc_revb``), under ``env -i`` with an empty ``HOME``.
Rev A's (4 jobs) started once the first ``make signoff`` had written Rev A's
record, and Rev B's (6 jobs) once the second had written Rev B's. The record
compare read ``runs/signoff.csv`` as those runs wrote it.

.. code-block:: text

   Rev A, 38 min 3 s:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2275 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txenc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   Rev B, 31 min 50 s:
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 1863 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS txenc_revb: 31 passed; not applicable: rebuilt, levels, faults

Extra DRC rules
---------------

The kit's extra rules, which whole sign-off runs leave out at this size,
started on copies of both revisions' ``6_final.def`` and ``6_final.gds``
from the clone (the hashes above), each with ``signoff run
signoff/txenc_drc_extra.toml --only drc -j 3 -D layout=FOLDER`` and its own
``--out``, beside the first ``make signoff``. A guard of ours stopped Rev B's
run after 21 minutes, when the machine's available memory fell to 3 GB, and
Rev A's after 55 minutes, at 1 GB; Rev A's rule processes went on until we
killed them 12 minutes later. Neither had ended, and neither was started
again, since a run takes over three hours alone. The extra rules have no
result on release 1.5's layouts.
