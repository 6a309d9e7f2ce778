Review cases: line gap, reset crossing, Rev B cells, unstaged lines
====================================================================

A second reading of the plan against the requirements raised five cases.
Each got a check first, which was run on the design as it stood, and then a
fix at the cause. The interleaver case has its own record
(runs/ilv_rates.rst). This record keeps the failing lines of the other four
and the runs after the fixes. The rows are findings 10 to 14 of the design
review.

Line gap under back-pressure (finding 12)
-----------------------------------------

Rev A must leave the output idle for one cycle between two lines, but the
gap was only a stall cycle of the sequencer, and the output skid buffer
stores only valid beats. We added a check to every bench run that
``pc_valid`` is low in the cycle after a taken beat with ``pc_last``, and
the run test=gap_backpressure, which holds ``pc_ready`` low for one to four
cycles at every line end. On the RTL before the fix (the branch point of
commit fabdd37) seven of the twelve runs failed the check:

.. code-block:: text

   traffic: ERROR at cycle 2794 (31930000): pc_valid high in the cycle after pc_last of line 2 was taken (line 3 first 1) BENCH FAIL
   backpressure: ERROR at cycle 1407 (16079000): pc_valid high in the cycle after pc_last of line 0 was taken (line 1 first 1) BENCH FAIL
   core_reset: ERROR at cycle 2777 (31736000): pc_valid high in the cycle after pc_last of line 0 was taken (line 1 first 1) BENCH FAIL
   gap_backpressure: ERROR at cycle 540 (6171000): pc_valid high in the cycle after pc_last of line 0 was taken (line 1 first 1)

The line-gap flop now issues an empty beat that takes a place in the output
buffer and one output cycle with ``pc_valid`` low. All runs pass after it.

Line not staged at the strobe (finding 13)
------------------------------------------

The run test=starved_line stops line 0's framer feed and strobes with sync
flags for lines 0 and 2. Before the fix the sequencer waited on line 0 and
the other lines sent nothing:

.. code-block:: text

   ERROR at cycle 4582 (52363000): output stalled: 127 beats still expected, next line 1 symbol 1 beat 0

A line whose bit window lacks its first beat at the strobe is now skipped and
flagged in STATUS.LINE_SKIP, and its sync flag waits for its next transmitted
symbol. The run passes. gap_backpressure and starved_line took the places of
backpressure and half_beat in the list of twelve runs, which is the sign-off
command's limit, and run their sequences after their own.

Reset of one domain alone (finding 14)
--------------------------------------

RTL simulation clears every bit of a reset at once, so the failing case
(pointer bits cleared one by one while the other domain samples them) cannot
be simulated. scripts/check_resets.py shows its cause on the synthesized
netlist instead: it traces every flop's clock and the resets that can reach
its reset pin. On the netlist of the RTL before the fix (branch point of
commit 531e9f7):

.. code-block:: text

   apb_clk: 370 flip-flops, asynchronously reset 66 by apb_rst_n, 63 by core_rst_n
   core_clk: 10875 flip-flops, asynchronously reset 56 by apb_rst_n, 6769 by core_rst_n
   FAIL 63 apb_clk flip-flops can be reset asynchronously by core_rst_n
   FAIL 56 core_clk flip-flops can be reset asynchronously by apb_rst_n
   check_resets: FAIL

The listed flops were the crossing's pointers, synchronizers, request and
answer toggles and the joint reset synchronizers. After the fix no flop takes
the other domain's reset, and the check passes. It also fails on
tests/cases/resets_bad.v. The test=apb_reset and test=core_reset runs now
sweep each reset over offsets against the other clock: in three seeds every
write was applied exactly when its transfer had completed before an APB
reset, and after a core reset the first write completed within 20 apb_clk
cycles of the release, against 23 derived in the specification.

Rev B cells in STATUS (finding 10)
----------------------------------

scripts/check_hooks.py looks in the placed design for each line's tie cell,
read-mux cell and clear decode, and follows their connections. On the placed
design before the fix (branch point of commit 36ecc3e):

.. code-block:: text

   FAIL line0/cells: no instance u_regs.gen_hook[0].u_hook.u_tie
   (the same for lines 1 to 3)
   check_hooks: FAIL (4 failed)

With the cells instantiated under keep but without the floorplan's
dont_touch, the flow removed them again: dead-logic removal at the floorplan
reported ``Removed 4 unused instances and 4 unused nets``, and tie repair
replaced the four ties and later merged them onto one. With
flow/status_hooks.tcl the placed and final DEFs of that branch pass 12 of 12
items, and tests/cases/hooks_bad.def fails 4.

Runs after the merge
--------------------

The four fixes and the interleaver change were merged on main (4c9d036).
The bench passes all twelve runs with symbol_cycles 16,387, tones_per_cycle 2
and strobe_latency 8, and coverage passes. Synthesis of the merge before the
reset change gave 64,316 cells (58,483 logic). The placement and sign-off
figures of the merged design are in the runs table.

What was not run
----------------

Skipping a line is tested only in test=starved_line, because the other runs
wait before each strobe until every line they expect to run has its first
beat. The reset sweeps simulate each reset alone, not overlapping resets,
and the bound of 23 apb_clk cycles is derived, not measured at its worst.
