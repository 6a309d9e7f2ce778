Chunk-grant fix as an ECO on Rev A's routed layout
==================================================

Release 1.0's bit extractor grants the chunk transfer to the first line with
queue room, without asking ``ck_valid`` (design review finding 24,
runs/reset_overlap.rst). The one-line fix ``room[line] && ck_valid[line]``
passes the bench, but synthesized and placed afresh it changed the whole
placement, and Rev B's change then missed setup. This trial puts the fix into
Rev A's final database instead, keeps release 1.0's placement and routing,
and runs Rev B's change on top. It began as a trial (``make reva-fix-*``,
``eco/reva_fix.mk``), outside ``gds``, ``signoff`` and ``ci``.

In the release flow since commit d62bb00
----------------------------------------

Commit d62bb00 put the fix into ``rtl/`` and made the graft Rev A's final
stage. The flow synthesizes release 1.0's RTL (``rtl/`` with
``eco/reva_grant.patch`` taken back out, ``make base-rtl``) and builds
release 1.0's layout from it (``make base-final``); ``eco/reva_grant.mk``
then grafts the cone into it (``make final``, results in
``build/txenc/flow_reva/results/ihp-sg13g2/txenc/reva/``). Rev B's change,
the sign-off configurations, the views and the own checks take that final
layout. The targets of the trial became:

==========================  ====================================================
Trial                       Release flow
==========================  ====================================================
``reva-fix-rtl``            ``base-rtl`` (the other way round: ``rtl/`` holds
                            the fix, the copy is release 1.0's)
``reva-fix-synth``          ``synth`` of ``rtl/``; ``base_synth`` for the layout
``reva-fix-cone``           ``reva-cone``
``reva-fix-eco``            ``final`` (``reva-graft`` for the graft alone)
``reva-fix-lec``            ``lec-final``
``reva-fix-lec-cases``      ``lec-base-fails``
``reva-fix-revb``           ``revb-layout``
``reva-fix-overflow``       ``reva-overflow``
``reva-fix-cone-cases``     ``graft-cone-cases``
==========================  ====================================================

The graft runs at six threads whatever ``THREADS`` is (``GRAFT_THREADS``),
since the trial's figures were taken at six. On commit d62bb00 in the
working build, ``make final`` rebuilt release 1.0's layout unchanged
(``6_final.def`` SHA-256 ``e4002520...``) and the grafted layout byte for
byte as the trial's (``b360df7d...``); Rev B's change on it gave the same
figures as below (``6_final.def`` ``af72d4ee...``). ``make ci`` passed in
9.5 minutes, with the bench of both revisions passing, and ``make
lec-final`` and ``make lec-revb`` passed. ``make graft-cone-cases`` failed
on its bad copy as it should (24 s)::

   reva_cone: FAIL: endpoints outside the grant cones differ
   graft-cone-cases: PASS: the comparison failed on the bad copy

The whole sign-off of the release flow is in runs/release_1_1.rst. The rest
of this record is the trial as it was run.

All runs were on uncommitted work on top of commit ac64a5e, with Rev A's
layout of release 1.0 and six threads:

.. code-block:: text

   make reva-fix-rtl reva-fix-synth
   make reva-fix-cone reva-fix-eco
   make reva-fix-lec reva-fix-lec-cases
   make reva-fix-revb reva-fix-overflow
   make reva-fix-cone-cases
   python3 scripts/check_spares.py --def build/txenc/flow_fix/results/ihp-sg13g2/txenc/fix/6_final.def ...
   python3 scripts/scan_sim.py --netlist build/txenc/flow_fix/results/ihp-sg13g2/txenc/fix/6_final.v ...
   python3 scripts/check_resets.py --netlist build/txenc/flow_fix/results/ihp-sg13g2/txenc/fix/6_final.v ...

Method
------

``eco/reva_grant.patch`` is applied to a copy of ``rtl/``, and the copy is
synthesized with the settings of the synth target. ``eco/reva_cone.py``
reads release 1.0's synthesized netlist, the fixed one and Rev A's final
netlist, with the slow Liberty. It takes the combinational fan-in of the D
pins of ``u_bitx.grant[*]`` and ``u_bitx.grant_line[*]`` back to register
outputs, ports, macro pins and constants, and simulates both synthesized
netlists on 1,024 random patterns, with every register output, port and macro
output as a free input named after its register, port or pin. Every register,
clock-gate and macro input and every output port is compared, and the script
fails unless only the grant registers' D pins differ.

The graft does not copy the whole new cone. The script also simulates Rev A's
final netlist, and wherever a net of the new cone has the same function as a
net of the layout (or its complement), the graft takes that net as a leaf.
Only the cells above those cuts are added. Where a function sits on several
nets of the layout (a net and its repeated copies), ``eco/reva_graft.tcl``
takes the one driven nearest the grant registers. Equal random signatures are
only a guide; the equivalence check of the grafted netlist is the proof.

``eco/reva_graft.tcl`` runs in the flow's environment on Rev A's
``6_final.odb``. It removes the fillers, opens an incremental global route,
adds the cells and nets, joins the leaves, moves the six D pins onto the new
cone, and removes every logic cell of the old cone whose outputs then drive
nothing, back from the old D nets. The new cells start at the mean of the
pins on their nets and are legalized by detailed placement while Rev A's
cells are locked. The nets whose pins changed lose their wires and are routed
again by the router's ECO script, with the same antenna and check steps as
Rev B's change. Where timing or a limit then misses, the flow's routed repair
runs with every cell of Rev A and every untouched net under dont_touch, so
that it works on the new cone and its leaf nets alone. Fillers go back last.
The flow's final report then writes the database, DEF, netlist and
parasitics to ``build/txenc/flow_fix/results/ihp-sg13g2/txenc/fix/``, as it
does for Rev A.

The cones
---------

=====================================  ============  ============
Cone of the six grant D pins           Release 1.0   Fixed RTL
=====================================  ============  ============
cells (synthesized netlist)            234           293
leaves (register outputs)              72            88
=====================================  ============  ============

.. code-block:: text

   reva_cone: old cone 234 cells, new cone 293 cells
   reva_cone: 37924 endpoints compared on 1024 random patterns, 6 differ: u_bitx.grant[0]$_DFF_PP0_/D ... u_bitx.grant_line[1]$_DFFE_PP0P_/D
   reva_cone: graft 57 cells, 36 leaves, 29 of them on nets that the layout computes already, 1 of those inverted
   reva_cone: only the grant registers' D pins differ

The 16 new leaves are the interleaver's chunk counts and running flags, which
make ``ck_valid``. Of the graft's 36 leaves, 7 are register outputs and 29
are nets of Rev A, one of them taken through a new inverter. Line 3's
``chunk_count != 0`` has no net of its own in Rev A, so the graft reads
``u_ilv.u_pack.chunk_count[11:9]`` at the west edge (x = 291 um) and
carries the result to the grant registers at x = 3,855 um.

A first version copied the whole 293-cell cone, leaves on register outputs
only. Legalized among Rev A's locked cells, its cells landed up to 617 um
from their targets, and after the flow's routed repair setup still missed by
5.317 ns, on a 35-level path from ``u_seq.s1_valid``. That version was
dropped for the cut cone above.

The graft
---------

.. code-block:: text

   reva_graft:    5.5 s 57 cells and 57 nets added, 36 leaves joined
   reva_graft:    5.5 s 32 cells of the old cone removed
   reva_graft: new cells legalized, mean shift 117.5 um, largest 242.3 um
   reva_graft: 94 nets to route again
   reva_graft: routed, before repair: setup WNS -6.110 ns, TNS -35.811 ns, hold WNS 0.385 ns (slow), 0.134 ns (fast), slew, load and fanout 32, 79 and 2
   reva_graft: timing or limits missed after routing, routed repair of the graft follows
   reva_graft: cells added 57 and 30 by the repair, removed 32, Rev A cells moved 1 (largest 0.96 um), routed repair run: 1
   reva_graft: 0 routing violations, 0 antenna violations

The miss before repair was the unbuffered line 3 net across the die. An
earlier run of the cut cone let the routed repair work on the whole layout.
It closed at +0.783 ns, but resized 236 cells and added 346 buffers, many of
them on Rev A's own nets and paths, which the repair aims to lift 0.85 ns
past zero. The confined repair strung 30 buffers (22 ``sg13g2_buf_2``, 8
``sg13g2_buf_4``) along it at y = 850 to 1,280 um, from x = 175 to 3,866 um.
One Rev A cell moved by 0.96 um when the buffers were legalized. No Rev A
cell was resized, and the 32 removed cells are all logic of the old cone. The
incremental global route left 16 gcell edges over by 18 tracks, and the
router ended with no violation after adding 2 jumpers. The whole script takes
about 45 s.

Figures
-------

Setup and hold on the flow's extraction, in the script's session, and the
flow's final report (``6_finish.rpt``) of each layout:

=========================================  ============  ============
Figure                                     Rev A         Grafted
=========================================  ============  ============
setup WNS, slow (script)                   +0.777 ns     +0.780 ns
setup TNS, slow (script)                   0.000 ns      0.000 ns
hold WNS, slow (script)                    +0.385 ns     +0.385 ns
hold WNS, fast (script)                    +0.134 ns     +0.134 ns
slew, load, fanout beyond 2.25 ns,         0, 71, 0      0, 71, 0
0.27 pF, 8 (routed repair's limits)
worst slack, final report                  +0.78 ns      +0.78 ns
worst hold slack, final report             +0.13 ns      +0.13 ns
slew, load, fanout violations, final       0, 0, 0       0, 0, 0
report
global-route overflow, routed afresh       452 tracks    485 tracks
                                           (427 edges)   (460 edges)
router violations, antenna violations      0, 0          0, 0
design area                                7,373,040     7,373,597
                                           um2           um2
=========================================  ============  ============

The overflow comes from ``make reva-fix-overflow``, which removes every
signal wire in a scratch session and routes both final databases afresh
with the flow's settings. Rev A's figure of 465 tracks is from its own
global route before the routed repair, so the two rows here are the
comparison.

Paths into the grant registers (``graft_timing.csv``): setup slack +0.879
to +1.012 ns at the slow corner, all from ``u_regs.line_en[1]``, and hold
slack +0.285 to +0.639 ns at the fast corner.

Equivalence
-----------

``make reva-fix-lec`` runs the project's equivalence hook on the grafted
``6_final.v`` against the fixed RTL copy, with release 1.0's synthesis
stages as hints. It ended with the checker's verdict of equivalence, exit
code 0, and ``equivalence: PASS``, in 59 s at 1.8 GB of memory (about 1.5
minutes in a second run on the same netlist). The checker's own lines are in
``tools/logs/reva_grant_lec.txt``.

``make reva-fix-lec-cases`` runs the same check against release 1.0's RTL,
which lacks the fix, and passes only when the check fails (see Bad inputs).

Other checks of the project
---------------------------

The scripts behind three of Rev A's own checks ran on the grafted layout
directly, with the arguments of their make targets:

==========================================  ====================================
Check                                       Result on the grafted layout
==========================================  ====================================
spare cells (``scripts/check_spares.py``    pass, every cell within 92.2 um of
on the final DEF)                           each spare kind, spares 1.86% of
                                            the cell area, as on Rev A
scan shift (``scripts/scan_sim.py`` on      pass, 9 chains, 11,622 of 11,622
the final netlist, Rev A's stitch log)      scan flops traced and shifted
resets (``scripts/check_resets.py`` on      pass, no flop reset by the other
the final netlist)                          domain's reset
==========================================  ====================================

Rev B on top
------------

``make reva-fix-revb`` runs Rev B's rule (``eco/revb_layout.mk``) with its
base database and constraints taken from the grafted layout. Rev B's change
took the same spares as on release 1.0 (28 for Change 2, 1 for Change 1),
since the graft used none:

.. code-block:: text

   revb_layout: setup WNS (slow) Rev A   0.780 ns, Rev B   0.780 ns
   revb_layout: hold WNS (slow)  Rev A   0.385 ns, Rev B   0.384 ns
   revb_layout: hold WNS (fast)  Rev A   0.134 ns, Rev B   0.134 ns
   revb_layout: slew, load and fanout beyond 2.25 ns, 0.27 pF and 8: Rev A 0, 71 and 0, Rev B 0, 71 and 0
   revb_layout: 0 routing violations, 0 antenna violations

On release 1.0 the same change gave +0.777 ns.

Bad inputs
----------

``make reva-fix-cone-cases`` applies ``tests/cases/reva_grant_extra.patch``
(the fix and ``transit_valid <= |grant``) to a copy of ``rtl/``, synthesizes
it and runs the cone comparison, which must fail. It failed as it should:

.. code-block:: text

   reva_cone: 37924 endpoints compared on 1024 random patterns, 7 differ: ... u_bitx.transit_valid$_DFF_PP0_/D
   reva_cone: FAIL: endpoints outside the grant cones differ

``make reva-fix-lec-cases`` ran the equivalence hook on the grafted netlist
against release 1.0's RTL. The hook failed, as it should, but without a
proven counterexample: the checker ran to its 1,800 s budget and ended
undecided (exit 2), naming six points that differ at the grant registers'
data and cells of the graft as suspects (``tools/logs/reva_grant_lec.txt``).
The same happened to Rev B's bad input in runs/revb_eco.rst.

Sign-off timing
---------------

After the trial, the sign-off command ran its slack, electrical and clock
checks on the grafted layout, from a scratch configuration that is
``signoff/txenc.toml`` with ``files.def`` pointed at the grafted
``6_final.def`` and ``files.synth`` at the fixed synthesis (``signoff run
... --only slack,electrical,clocks -j 4``, 13 minutes, beside the extra-rule
DRC runs of release 1.0):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 439 s
   PASS  slack        39 of 39 items passed, 440 s
   PASS  clocks       16 of 16 items passed, 767 s
   figures: period_ns=11.428 setup_slack_ns=0.38077 hold_slack_ns=0.148
   setup/func/slow_1p08V_125C: 0.38077 ns, u_regs.line_en[1]$_DFFE_PP0P_/Q to u_bitx.grant_line[0]$_DFFE_PP0P_/D

The worst setup path is now the graft's, at +0.381 ns against release 1.0's
+0.450 ns (``u_bitx.grant[0]`` to ``u_bitx.transit_valid``). Hold stays at
+0.148 ns.

Not run
-------

No whole sign-off run was made on the grafted layout, so DRC, LVS, IR drop
and the checks that run the bench on its netlists were not run on it. No GDS was merged. The bench was
not run on the fixed copy here (runs/reset_overlap.rst has its result on the
same change), nor any gate-level simulation of the grafted netlist. The
clock check and the four-state simulation were not run. Rev B's change on top
stopped at its own script's checks: its final report, GDS, base-layer check
and equivalence check were not run. The random-pattern comparison of the
cones is no proof; only the equivalence check is.
