Overlapping resets and skipped lines
====================================

Each reset of ``txenc`` is synchronized into its own domain, and the APB
crossing is cleared after a core reset by a sequence of its own (hold, held
and pending, under Resets in the specification). The bench had run each
reset alone, and skipped a line in one directed run only. This record adds
overlapping resets to test=core_reset and test=apb_reset and more skip cases
to test=starved_line, still twelve runs. One new skip case fails on the RTL
and stays in the bench as a listed miss. All runs were on uncommitted work on
top of commit 77ac379, with three threads.

.. code-block:: text

   signoff run signoff/txenc.toml --only bench --out build/so_bench -j 3
   make revb-rtl
   signoff run signoff/txenc_revb.toml --only bench --out build/so_bench_revb -j 3
   signoff run signoff/txenc.toml --only lock,design,bench,coverage --out build/so_cov -j 3
   signoff run signoff/txenc.toml --only mutants --out build/so_mut -j 3

Overlapping resets
------------------

Each run makes 15 tries in mid-traffic, test=core_reset with core_rst_n
falling first and test=apb_reset with apb_rst_n first. A try runs a whole
symbol of four lines, starts the next, and waits for the first beat of one
line (0 to 3 in turn). A strobe in that turn sets STROBE_OVERRUN, and a burst
of twelve posted writes follows: TBL_ADDR and TBL_DATA into a pending count
plane, six LCFG writes that the enabled lines ignore, PEND and a STATUS
clear. The resets fall while the burst is on the bus, in one of five orders
of the reset that falls first (F) and the other (S):

======  ==========================================  =========================
Order   Edges                                        Gaps
======  ==========================================  =========================
0       F falls, S falls, F rises, S rises           S rises 0.7, 9.4 or 12.2
                                                     cycles after F
1       F falls, S falls, S rises, F rises           F rises 0.4, 6.2 or 11.1
                                                     cycles after S
2       F falls, S falls, both rise at one instant   both low 1.6 to 10.3
                                                     cycles
3       F falls, F rises at the instant S falls      F low 1.3 to 5.5 cycles
4       F falls and rises, S falls 0.3, 1.4 or 2.8   S low 1.6 to 5.3 cycles
        cycles after, then rises
======  ==========================================  =========================

Each order runs with three sets of gaps, counted in cycles of the clock of
the reset concerned, and F's fall is stepped over 15 phases of its clock.
Every edge is kept at least 0.1 ns from every clock edge, since the order of
events in one time step would otherwise decide the outcome.

After each release that finds APB out of reset, a write to TBL_ADDR starts in
the next apb_clk cycle. A core release while APB is still in reset has no
such access, because the requester keeps ``apb_psel`` low during an APB
reset. The try then checks:

* an access started in APB's first cycle while the core has been in reset
  for more than 4 apb_clk cycles and stays there for more than 6 must end
  with ``apb_pslverr``, by the fifth apb_clk edge after the release (the
  release passes the synchronizer at the second or third edge, the answer
  register is set at the next, and the transfer completes at the one after),
* the write after the last release is repeated until served, and the edge
  that takes it (``apb_pready`` rises) must lie within the bound below,
* TBL_ADDR then reads that write back, a read served by the crossing's
  request and answer,
* CTRL, STATUS (FRAME_ERR, PLANE, STROBE_OVERRUN, BIST_ACTIVE, LINE_SKIP),
  PEND and all twelve LCFG registers read their reset values, so no write of
  the burst was applied after the core reset,
* the next try starts by configuring and enabling the lines again, and its
  first symbol is checked beat by beat against the model. The order and
  count tables stay as they were, and plane 0, which every core reset
  selects, holds known counts.

Open time of the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification bounds the sequence at 15 core_clk plus 14 apb_clk cycles
from the rise of core_rst_n, the push of a waiting write included. When APB
rises later, the sequence waits for the APB half: its synchronizer releases
within 3 apb_clk edges, ``held`` rises 3 edges later, and the rest of the
sequence takes 9 core_clk and 8 apb_clk cycles, as after a core reset
(``held`` crossing 3, clears 2, ``hold`` low and ``held`` falling 4 apb_clk,
``held`` low crossing and opening 4 core_clk, ``pending`` crossing 3 apb_clk,
push 1). The bench therefore asserts that the edge that takes the write
comes no later than the later of

* the core's release plus 15 core_clk and 14 apb_clk cycles (451.4 ns), and
* APB's release plus 9 core_clk and 14 apb_clk cycles (382.9 ns).

Both are at most 23 apb_clk cycles after the last release. The 30 tries
gave:

==========================  ============  ============  ==================
Last release                core_reset    apb_reset     Smallest margin
==========================  ============  ============  ==================
core_rst_n                  edge 16       edge 17
apb_rst_n                   edge 15       edge 16
both at one instant         edge 17       edge 17
all tries                                               104.4 ns (5.2
                                                        apb_clk cycles)
==========================  ============  ============  ==================

.. code-block:: text

   overlapping resets, core first: 15 tries, crossing open at apb_clk edge 16 after the core's last release, 15 after APB's, 17 after both, at least 114.7 ns inside the bound; refusals in APB's first cycle with the core in reset: 1, by edge 4
   overlapping resets, APB first: 15 tries, crossing open at apb_clk edge 17 after the core's last release, 16 after APB's, 17 after both, at least 104.4 ns inside the bound; refusals in APB's first cycle with the core in reset: 1, by edge 4

The measured maximum is 17 apb_clk cycles against 23. Probes of seeds 1 to
25 with the sign-off command's build of the bench gave the same maximum, and
margins from 103.0 ns up.

Skipped lines
-------------

test=starved_line keeps its first part (line 0 dry at two strobes, with a
held flag) and goes on with these cases, all checked beat by beat against the
model and with STATUS and PEND read after each symbol:

#. Line 3 is disabled and given R = 0, no interleaving and a 70-tone 15-bit
   table, runs one symbol on exactly its framer data, and is dry.
#. Line 3 is skipped with a sync flag while line 2 is disabled and its LCFG
   writes are in flight, and skipped again, without a flag, while line 2's
   order and count writes are in flight. The held flag keeps PLANE[3] and
   PEND_DONE[3].
#. Line 2's own flag comes while it is disabled and flips PLANE[2] with no
   output. Line 3 is skipped a third time.
#. Line 2 runs one symbol on its new table and is dry. Lines 2 and 3 are then
   skipped at the same strobe, which carries a new flag for line 2 and a swap
   for line 0, and again at the next strobe, with no flag. LINE_SKIP holds
   both bits.
#. Line 2 is fed again and runs with its held swap (``pc_swap`` on its first
   beat, PLANE[2] flipped, PEND_DONE[2] cleared) while line 3 is still
   skipped. Then line 3 runs with its own.
#. Last in the run: line 0 runs dry, line 3 is disabled and enabled again and
   fed, and 300 cycles after its symbol's framer bytes are in, a strobe comes.
   Line 3 is staged and must run.

The dry lines in cases 1 to 5 are the last lines, 2 and 3, for the reason
found in case 6.

RTL fault: a dry line holds the chunk grant
-------------------------------------------

Case 6 fails on the RTL of both revisions, and is kept in the bench as a
listed miss:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 70 s
           fail run/test=starved_line: BENCH FAIL, after: ERROR at cycle 6873 (78543000): line 3 was skipped at cycle 6853, although its symbol's framer bytes had been in for 300 cycles, with line 0 dry

``txenc_bitx`` grants the chunk transfer to the first line, counted from
``active_line``, whose queue has room. It does not look at ``ck_valid``. While
the sequencer is idle ``active_line`` is 0, so an enabled line 0 without
framer data, whose queue is empty, takes every grant, and no chunk reaches
lines 1 to 3 between symbols. A line whose window has to be filled then, such
as line 3 after its enable, stays below 29 bits and is skipped, although the
specification's section Bit extraction and trellis coding lets the other
lines refill between symbols, and its staging rule makes the line staged.
More generally, an enabled line with an empty queue and no chunk holds the
grant for the lines after it whenever the lines before it have full queues.

While other lines run, the skipped line gets chunks during their turns and
runs at a later strobe. Without them it never does. A probe of case 6 with
lines 1 and 2 disabled, so that only line 0 (dry) and line 3 were enabled,
skipped line 3 at five strobes 2,025 cycles apart, while its ring filled:

.. code-block:: text

   PROBE strobe 0 at cycle 6820: LINE_SKIP 1001, line 3 framer bytes 1348
   PROBE strobe 1 at cycle 8845: LINE_SKIP 1001, line 3 framer bytes 9448
   PROBE strobe 2 at cycle 10870: LINE_SKIP 1001, line 3 framer bytes 16396
   PROBE strobe 3 at cycle 12895: LINE_SKIP 1001, line 3 framer bytes 16396
   ERROR at cycle 14939 (170723000): line 3 was skipped at cycle 14920, although its symbol's framer bytes had been in for 300 cycles, with line 0 dry

So a line without framer data can still stop another line, the failure of
finding 13 of the design review, as long as it is the first enabled line.

A copy of ``rtl/`` with the grant condition changed to
``room[line] && ck_valid[line]`` passed the whole test=starved_line run.

A fix, tried and taken out
--------------------------

That change was then made in ``rtl/`` (design review finding 24). On it,
sign-off's checks gave::

   signoff run signoff/txenc.toml --only bench
   all twelve runs pass; symbol_cycles 16,387, strobe_latency 8, 16.8 s
   signoff run signoff/txenc_revb.toml --only bench
   PASS  bench  16 of 16 items passed; symbol_cycles 16,384, strobe_latency 8
   signoff run signoff/txenc.toml --only coverage,mutants
   PASS  coverage  99.868% lines, 99.662% branches
   PASS  mutants   26 of 30 (86.7%), control 20 of 20; survivors 2, 10, 28, 30

The flow then built both revisions from it (``make gds revb-layout
revb-synth`` at 8 threads). Synthesis gave 68,252 cells (61,755 logic,
against 62,153), and the placer arranged the die afresh. The median cell of
the packers moved from S1's west end (x = 239 um) to its east end (3,572),
the tables' from x = 2,614 to 1,039 um and the RS encoder's from y = 2,691 to
2,094 um, beside bank 0:

=====================================  ================  ================
                                       Release 1.0       With the fix
=====================================  ================  ================
global-route overflow                  465 tracks        12,642 tracks
tightest area, of what detailed        104%, none of     126%, 1.1% of the
routing can fill                       the die above     die above 100%
setup WNS, flow's final report         +0.78 ns          +0.57 ns
Rev B change, setup WNS (slow)         +0.777 ns         -1.045 ns
=====================================  ================  ================

Rev B's change found its spares as before, but line 0's and line 1's clear
wires ran 1,544 and 1,545 um (97% of the driver's reach), and the slew at
``spare_1352_2294_aoi21/A2`` reached 2.275 ns. The script stops on a setup
miss, so Rev B had no layout. The fix was taken back out of ``rtl/`` in the
next commit, and release 1.0's RTL and layouts stay. The case stays in the
bench, listed in ``signoff/pending``.

The fix needs a way in that keeps release 1.0's placement: the grant
registers' new fan-in cone grafted into Rev A's routed database as an ECO,
and Rev B's change run again on top of it. runs/reva_grant_eco.rst tries
exactly that. Until it is signed off and in the release flow, the interface
description gives the erratum and its software workaround (disable a line
whose framer stops).

Bench fixes found on other seeds
--------------------------------

Probes of the committed bench (commit 77ac379) at other seeds failed in the
single-reset sweeps, test=apb_reset at seeds 5 and 7 (of 5 to 7 tried) and
test=core_reset at seeds 8 and 14 (of 8 to 16). Neither failure was an RTL
fault:

* test=apb_reset at seeds 5 and 7: ``APB reset step 22: the configuration
  registers do not match the model after the 1 of 2 writes that completed
  before it``. The APB reset of that step lasted 17.8 ns at seed 5, and no
  apb_clk edge fell in it, so the bench's requester kept its access and
  completed it after the release. The requester now drops its access when ``apb_rst_n`` falls,
  as the interface description asks of it.
* test=core_reset at seeds 8 and 14: ``TBL_ADDR after a write served in the
  first cycle after core reset ... reads 00000000``. The core reset lasted 8.2
  and 6.7 ns, so the first cycle after it fell within 3 apb_clk cycles of the
  fall,
  where the interface description lets a completed write be lost. The sweep
  now accepts either value for a write that completes in that window.

With both fixes, and the overlap cases in, both runs passed at seeds 1 to
25.

Bad inputs
----------

Each patch in ``tests/cases/`` was applied to a copy of the repository, and
the copy's bench was run by the sign-off command as above. Every patch also
shows the listed miss of test=starved_line, which is left out here.

==========================  =====================================  ==============================================
Patch                       Change                                 First failing check
==========================  =====================================  ==============================================
reset_overlap_noclear       core half opens at once after a core   core_reset, try 3 (order 3): LCFG_ILV of line 3
                            reset that finds APB in reset          reads 0x194 after the resets, a write of the
                                                                   burst applied after the core reset
reset_overlap_slow          APB half answers ``hold`` 7 apb_clk    core_reset try 0 and apb_reset try 2: write
                            cycles later                           taken 12.37 and 10.84 ns past the bound
reset_refusal_bad           APB side no longer refuses accesses    apb_reset, try 10: the access in APB's first
                            while the core is in reset             cycle, core in reset, was served (core_reset
                                                                   fails first in its single-reset sweep)
skip_status_overwrite       a skipping strobe overwrites           starved_line: STATUS reads 00080300, expected
                            LINE_SKIP                              000c0300
skip_held_drop              a skipped line keeps only this         starved_line: line 2 symbol 12 beat 0, swap
                            strobe's flag                          expected 1 got 0
==========================  =====================================  ==============================================

.. code-block:: text

   reset_overlap_noclear   fail run/test=core_reset: ERROR at cycle 16133 (184363000): overlap try 3: the configuration registers do not match the model after the 0 of 0 writes that completed before it
   reset_overlap_slow      fail run/test=core_reset: ERROR at cycle 11780 (134623000): overlap try 0: the crossing took the first write 449.79 ns after the last release, 12.37 ns past its bound
   reset_refusal_bad       fail run/test=apb_reset: ERROR at cycle 36152 (413143000): overlap try 10: an access in the first cycle after APB's release, with the core in reset, was served
   skip_status_overwrite   fail run/test=starved_line: ERROR at cycle 5177 (59163000): register STATUS at 008 reads 00080300, expected 000c0300 under mask 000f3fff
   skip_held_drop          fail run/test=starved_line: ERROR at cycle 5127 (58591000): MISMATCH line 2 symbol 12 beat 0 field swap expected 1 got 0

With an earlier version of the bench, whose bursts were shorter,
reset_overlap_noclear was first caught by the data check instead: an order
write of the burst, applied to a disabled line after the resets, gave
``MISMATCH line 0 symbol 24 beat 0 field tone[0] expected 2908 got 2198``.

Bench time and Rev B
--------------------

The bench keeps its twelve runs. The three changed runs took 1.4 s more
simulation than before, which the run-to-run spread of test=interleaver
(10.4 to 12.8 s on the shared machine) hides in the total:

===============================  ====================  ====================
Figure                           Commit 77ac379        This change
===============================  ====================  ====================
simulation, 12 runs              17.49 s               16.45 s
bench check, with the build      65 s                  70 s
test=core_reset                  0.25 s, 145 us        0.60 s, 399 us
test=apb_reset                   0.31 s, 183 us        0.66 s, 589 us
test=starved_line                0.04 s, 31 us         0.13 s, 79 us (ends
                                                       at case 6)
===============================  ====================  ====================

test=starved_line took 0.18 s in the diagnosis copy, where it runs to its
end. The total stays well inside the 40 s of the design description.

``eco/revb_tb.patch`` still applied to the changed ``tb/``, with offsets, but
its last hunk put the Rev B cases after case 6. ``make revb-edit`` and
``make revb-patches`` wrote it again with the Rev B cases before case 6. The
lines it adds and removes are the same as before, and ``eco/revb_rtl.patch``
came out identical.

Rev B's bench on the patched copies passed 15 of 16 items in 69 s (15.07 s
of simulation), with symbol_cycles 16,384 and strobe_latency 8. It fails only
test=starved_line, at case 6 (``ERROR at cycle 9554 (109183000): line 3 was
skipped at cycle 9535 ...``), after its own SYNC_EARLY cases have passed,
since Rev B keeps Rev A's chunk grant.

The run with coverage passed lock and design, failed the bench at the listed
miss, and ended coverage in ERROR, because the sign-off command measures
coverage only when every run passes (``error run: run test=starved_line of
txenc_tb does not pass``). On a copy of the repository without case 6,
coverage passed at 99.868% of lines (1,513 of 1,515) and 99.662% of branches
(589 of 591), the figures of release 1.0, with the same points uncovered.

The mutant check ends in ERROR on the bench for the same reason (``with no
mutant on, run test=starved_line of txenc_tb does not pass``). On the copy
without case 6 it caught 26 of 30 mutants and 20 of 20 in control logic, with
the four survivors of release 1.0 (2, 10, 28 and 30). signoff/pending lists
the failing run of both revisions, and the coverage and mutant checks of Rev
A, with this record as the reason.

With those rows, the two sign-off steps of ``make ci`` end with exit status
0:

.. code-block:: text

   signoff run signoff/txenc.toml --only lock,design,bench,coverage,mutants --out build/so_ci -j 3
   SIGNOFF PARTIAL txenc (not signed off): 2 passed; open: bench, coverage, mutants; not run: gatesim, ...
   signoff run signoff/txenc_revb.toml --only lock,design,bench --out build/so_ci_revb -j 3
   SIGNOFF PARTIAL txenc_revb (not signed off): 2 passed; open: bench; not run: coverage, ...

Not run
-------

On release 1.0's RTL and layouts, rebuilt after the fix was taken out (the
DEFs equal to release 1.0's byte for byte), the sign-off command's other
checks that run the bench gave (``--only`` runs at 3 jobs)::

   txenc        PASS  power     73.504 mW
                FAIL  gatesim   22 of 24 items passed: synth/test=starved_line
                                and final/test=starved_line fail from every start
   txenc_revb   ERROR coverage  run test=starved_line does not pass
                PASS  power     73.485 mW
                ERROR mutants   with no mutant on, test=starved_line does not pass
                FAIL  gatesim   22 of 24 items passed, the same two runs

Each of these stands in ``signoff/pending``. The four-state simulation was
not run on the changed bench. The reset edges are simulated at the RTL,
where a reset clears every bit of a register at once, so the overlap cases
say nothing about the glitches that ``make check-resets`` covers on the
netlist. Only seed 1 runs in the sign-off bench; the other seeds were probes
with the same build.
