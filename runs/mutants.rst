Mutants: survivors and the tests that answered them
===================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 85% and 70% caught. Each survivor is answered with a
better test in the bench or proved equal to the RTL (``make mutant-equiv``)
by the equivalence checker, or by an open formal proof where the checker
gives no answer or cannot state the claim. On the current RTL every survivor
is proved equal but mutant 11 (sections Release 1.4 and Release 1.5).

==========  ========================================  ======================================
Run         Score (all / control)                     Survivors
==========  ========================================  ======================================
a59c130     25 of 30 / 19 of 20 (failed the 85% bar)  11, 14, 28, 29, 31, 102
f8c618a     26 of 30 / 19 of 20                       12, 28, 29, 101
56060a9     28 of 30 / 19 of 20                       28, 29, 101
cd898c8     27 of 30 / 19 of 20                       10, 28, 29, 102
e9f5b59     27 of 30 / 20 of 20                       10, 28, 29
a4f9c45     27 of 30 / 20 of 20                       10, 28, 29
==========  ========================================  ======================================

The draw follows each expression's text, so the numbers move with edits
elsewhere: 11 and 31 were in the read scheduling that was pipelined after
a59c130, 102 became 101, and after 56060a9 the credit compare's mutant came
back as 10 and 101 became 102 again.

Earlier runs
------------

- 14, ``scan_mode`` stuck at 0 in the APB reset synchronizer: caught by
  ``test=core_reset``, which now checks that with scan_mode high an error
  answer on the APB port survives apb_rst_n falling, and that the core answers
  reads while core_rst_n is low.
- 12, a bit of the credit compare in ``txenc_ilv_rsched``: caught by
  ``test=interleaver``, which now ends with a line of D above 8 whose chunk
  queue fills while pc_ready is held low from the strobe.
- 28, ``store_wr[1]`` inverted in ``txenc_ilv_wmerge``: the inversion reaches
  every reader of the slot pointer, so slots are used in the order 2, 1, 0, 3
  instead of 0, 1, 2, 3. Every field that names a slot carries the same swap,
  so the bank writes, and with them every output, are unchanged. This was
  argued from the RTL; it was not checked by a formal tool.
- 29, ``cnt_req`` of line 1's table reader never reset: during reset its next
  value comes from reset logic, so it can differ only at the first clock edge
  of a reset, where it makes at most one read of address 0 whose data no
  capture register takes.
- 101, ``creg_rd_ack`` never reset: its only loads are the answer toggle and
  data of the APB crossing, which the crossing reset holds whenever the core
  reset is asserted, so an extra acknowledge lands on registers in reset.

Runs cd898c8 and e9f5b59
------------------------

The interleaver now reads a linear ring with a skewed bank order, and the APB
crossing no longer takes the other domain's reset, so the earlier answers
were checked again against this RTL. The check ran twice on it, first with
the earlier bench and then with the test below added to ``test=core_reset``,
which catches 102. Both runs drew the same mutants.

- 102, ``creg_rd_ack`` never reset: caught by ``test=core_reset``. The old
  argument no longer holds, because the crossing's answer flops have no reset
  and stay open for two core_clk edges after the core reset asserts. An
  acknowledge that the reset should have cleared then crosses with the data
  register's reset value of 0. A reset long enough for the APB side to see
  refuses the read first, but a core_rst_n pulse shorter than one core_clk
  cycle can fall between two apb_clk edges. The run now places such pulses
  before core_clk edges 2 to 8 after a read request, where no apb_clk edge
  meets them, and requires the read to end with the ID or with pslverr. With
  the mutant on, the run stops at the pulse before edge 5::

    ERROR at cycle 6075 (69423000): ID read across a core reset pulse before core edge 5 after its request returned 00000000 without an error

  Without it the run passes, with 5 pulses and 3 of those reads refused.

- 10, bit 2 of the running byte sum stuck at 0 in line 0's credit compare
  for its third window word (``txenc_ilv_rsched``): argued to change no
  output, so no test can catch it. Every window word holds 8 bytes except
  the first word of a line's run, which starts at P0 mod 8 and is read
  alone. Bit 2 of the sum can therefore be set only while that word is in
  the window or in the previous cycle's read bytes. No read of the run has
  then been taken off the credit yet, so it is still the full 55 bytes to
  which the packer sets it while the line is not running. The sum is at most
  31 bytes, so the compare is true with or without the bit. The test that
  caught this mutant's predecessor (12) ran against the padded region ring,
  which had a short word at the end of every region, also when the chunk
  queue was nearly full. A probe in a copy of the RTL counted the sums with
  bit 2 set, for every line and word, in each run of the bench and in
  ``test=ilv_rates``: about 11,000 in all, always at a credit of 55, and the
  compare with the bit cleared never differed. No formal tool was run on it
  then. The equivalence checker proved it in run a4f9c45 (below).

- 28, ``store_wr[1]`` inverted in ``txenc_ilv_wmerge``: the old argument
  holds. Every reader of the store pointer, its own increment included, sees
  the inverted bit, so the slots are used in the order 2, 1, 0, 3 instead of
  0, 1, 2, 3. That is a fixed renaming of the four slots. The store write,
  the busy check against the queues' held slots, the slot that each queue
  entry names and the bank write's lane and byte select all take the renamed
  slot, so every bank write is unchanged. This was argued from the RTL then,
  and the equivalence checker proved it in run a4f9c45 (below).

- 29, ``cnt_req`` of line 1's table reader never reset: the old argument
  holds. In reset the flop takes its input at each clock edge, and that input
  is 0, because every request term needs the line enabled or a table write,
  and the register file holds both off in reset. It can differ only from the
  reset's fall to the first clock edge, or from power-up to the first edge,
  and then it makes one read of count macro address 0 (the
  address and write enable are reset). The wrapper's capture register and
  its read flag are held in reset, and after the release they take macro
  data only after a new read, so no output sees that read. The equivalence
  checker confirmed the difference at the macro's pins in run a4f9c45 (below).

Equivalence of the survivors, run a4f9c45
-----------------------------------------

The check ran on a4f9c45 with ``signoff run signoff/txenc.toml --only mutants
--out build/so-mut -j 2`` (449 s) and drew the same three survivors::

  PASS  mutants      2 of 2 items passed, 449 s
    note: survivor 10 (all): rtl/txenc_ilv_rsched.sv:342: bit 2 of 'cum + {2'd0, win_word[l][i][3:0]}' stuck at 0 in 'credit[l] >= {1'b0, cum}', in the logic of u_ilv.u_rsched.ready_words (Yosys's $ge, pin B, bit 2 of 6)
    note: survivor 28 (all): rtl/txenc_ilv_wmerge.sv:169: u_ilv.u_merge.store_wr[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)
    note: survivor 29 (all): rtl/txenc_tbl_line.sv:116: u_tbl.gen_line[1].u_line.cnt_req is never reset

Each mutant is written as a patch of the RTL in ``tests/cases/mutants/``. We
matched every patch with the check's own mutated netlist (``mutated.v`` in
its folder): mutant 10 clears bit 2 of the sum only in the compare of line 0
for its third window word, mutant 28 inverts the register's output for every
reader, its own increment included, and mutant 29 ties the flop's reset pin
inactive while it keeps its clock and data.

``make mutant-equiv`` (``MUTANTS`` defaults to ``10 28 29``) runs
``scripts/mutant_equiv.sh`` on each patch. The script applies the patch to a
copy of the RTL, synthesizes the mutant and the unchanged RTL with the
project's synthesis script, and fails if both netlists are the same, since
nothing would then be compared. It then proves the mutant's netlist equal to
the unchanged RTL through the equivalence hook of ``make lec``. The claim is
the one of ``make lec``: from a reset held for four clock cycles, with the
resets free afterwards, everything the mutant does is something the RTL can
do, at every output and every macro pin (of the unit, where one is compared),
in every cycle. For the whole design
scan_en is held at 0, and glitches and crossings are not judged because of
the two clocks. Only a pass counts, and no answer fails.

The whole-design runs of 10 and 28 gave no answer after about 20 minutes.
Both mutants lie in the interleaver, so for them the script compares
``txenc_ilv`` alone. Its inputs are then free, which covers every sequence the
rest of the design can give it, and the rest is the same in both designs, so
equality at the unit's ports holds for the whole design. Inside the unit,
modules that the mutant leaves alone and that its argument does not need are
kept as boxes in both designs, as the ``Boxes`` line of each patch lists. A
box is compared at its pins: the checker has to prove that it gets the same
inputs in every cycle, and then takes the same outputs from it, which holds
because it is the same module with the same reset. The script refuses a box
whose file the patch changes. A unit is synthesized without a clock, for area.
Built for the clock, mutant 10 gave no answer after 1470 s.

=======  ==========  =====================================  ===========================  ===============
Mutant   Compared    Boxes                                  Result                       Synthesis, proof
=======  ==========  =====================================  ===========================  ===============
10       txenc_ilv   wgen, wmerge, wqueue (4), cfg (4),     proved equal                 4 s, 337 s
                     sram (4)
28       txenc_ilv   pack, wgen, setup, flow, cfg (4),      proved equal                 2 s, 208 s
                     sram (4)
29       txenc       none                                   not equal at a macro pin     13 s, 90 s
=======  ==========  =====================================  ===========================  ===============

Module names drop the ``txenc_ilv_`` and ``txenc_`` prefixes, and brackets
count the instances. The figures are from the last run, ``make mutant-equiv
THREADS=2``, which took 11 min 14 s and printed::

  mutant_10: unit txenc_ilv, 5 boxed modules, synthesis 4 s, equivalence 337 s
  mutant_10: PASS (proved equal to the RTL)
  mutant_28: unit txenc_ilv, 6 boxed modules, synthesis 2 s, equivalence 208 s
  mutant_28: PASS (proved equal to the RTL)
  mutant_29: unit txenc, 0 boxed modules, synthesis 13 s, equivalence 90 s
  mutant_29: FAIL (not proved equal to the RTL, see build/mutant_equiv/29/equivalence.log)

An earlier run of the same scripts gave the same results in 351, 198 and 97 s.

Mutant 10 needs the packer's credit, the line start and the read windows for
its argument, so only the write side is boxed. Mutant 28 changes the codes of
the store slots in the merge, the queue entries and the bank commands, so
those stay open and the packer and the ring accounting are boxed. The
attempts that gave no answer, all on two threads:

=======  =======================================================  ==========
Mutant   Compared                                                 Time
=======  =======================================================  ==========
28       txenc                                                    1218 s
10       txenc                                                    1279 s
28       txenc_ilv without boxes, built for the clock             17 min
28       txenc, with the slot registers renamed in a copy of      17 min
         the netlist so that they would not pair by name
10       txenc_ilv with the boxes above, built for the clock      1470 s
=======  =======================================================  ==========

Mutant 29 is not equal. The checker found the difference in the first cycle,
with core_rst_n low before any clock edge: the mutant's ``cnt_req`` of line 1
may be 1 there, so ``A_MEN`` of the line's count macro (``u_tbl.u_count1``) is
high where the RTL holds it low. The same happens after every core reset
asserts, until the next core_clk edge, at which the macro reads count word 0
(the address and write enable are reset). We found no way for that read to
reach a port. The wrapper's read flag and capture register are held in reset,
and after the release they take macro data only after a new read. That is an
argument from the RTL, not a proof. The bench sees only the ports and may not
reach inside the design, so no bench case can catch this mutant, and it stays
a survivor. Sign-off's own rule sets aside a mutant that changes only reads
that no output uses, but it left 29 a survivor on this design.

The checker's own lines of these runs are in ``tools/logs/mutant_equiv.txt``.

Bad inputs
~~~~~~~~~~

Four mutants that the bench catches went through the same flow, with
``make mutant-equiv MUTANTS="11 18 32" THREADS=2`` and then ``MUTANTS=21``.
21 and 11 were compared as the whole design, 18 in ``txenc_ilv`` with the
boxes of mutant 10, and 32 with those of mutant 28. All four failed with exit
code 1 from the script:

=======  =====================  ==========================  =========================================
Mutant   Caught by              Compared                    Result
=======  =====================  ==========================  =========================================
21       test=starved_line      txenc                       not equal after 94 s (bank 0's A_BIST_EN)
11       test=starved_line      txenc                       no answer after 1224 s
18       test=gap_backpressure  txenc_ilv, boxes of 10      not equal after 56 s (bank 1's request)
32       test=starved_line      txenc_ilv, boxes of 28      not equal after 6 s (bank 3's write data)
=======  =====================  ==========================  =========================================

::

  mutant_21: unit txenc, 0 boxed modules, synthesis 15 s, equivalence 94 s
  mutant_21: FAIL (not proved equal to the RTL, see build/mutant_equiv/21/equivalence.log)
  mutant_18: unit txenc_ilv, 5 boxed modules, synthesis 4 s, equivalence 56 s
  mutant_18: FAIL (not proved equal to the RTL, see build/mutant_equiv/18/equivalence.log)

Mutant 11 counts as a failure only because no answer fails: the
whole-design job found no trace for it within its budget. Mutant 21 was added
to show a whole-design difference that the checker does find.

Not checked
~~~~~~~~~~~

- That the read of mutant 29 never reaches a port is argued, not proved.
- 10 and 28 are proved at the unit, not for the whole design in one job.
- In the unit runs scan_mode is a free input and the one clock leaves the
  checker's guard against pulses on clocks and resets on. In the whole-design
  runs scan_en is held at 0 and that guard is off.
- The patches apply to the RTL of a4f9c45. The check draws its mutants from
  the text of each expression, so after an RTL change the survivors have to be
  taken from a new run, and the script fails when a patch no longer applies.
- ``make mutant-equiv`` is not part of ``make ci``. It takes about 11 minutes
  on two threads and fails while 29 stands.

On the current RTL
~~~~~~~~~~~~~~~~~~

The full-load change of the interleaver (runs/ilv_rates.rst) moved the
draw. On that RTL (commit cb1d577) sign-off's check catches 26 of 30 and 20
of 20, with survivors 2, 10, 28 and 30; 30 is the old 29, and 28 now
inverts a bit of an eight-slot store pointer. ``tests/cases/mutants`` now
holds those four patches, which ``make mutant-equiv`` takes by default
(``MUTANTS = 2 10 28 30``). Run on a copy of that tree at two threads:

=======  ======================================  =====================================
Mutant   Compared                                Result
=======  ======================================  =====================================
10       ``txenc_ilv``, boxes as before          proved equal, 286 s
30       whole design                            not equal: the same read of word 0
                                                 as 29 above, argued not to reach a
                                                 port
28       ``txenc_ilv``, boxes as before          no answer after about 1,095 s
2        ``txenc_ilv``, boxes of 28              no answer after about 1,095 s
=======  ======================================  =====================================

Mutants 2 and 28 were then neither proved nor killed, and 30 stood as
argued, so ``make mutant-equiv`` failed on all three. The next section
proves them. The bad inputs 11, 18, 21 and 32 above are patches of
the RTL of a4f9c45 and were not run again on the current RTL.

Survivors 2, 28 and 30 on the current RTL
-----------------------------------------

We first asked of each survivor whether its difference can reach a port at
all, from the RTL and with short simulations. None can, so the bench is
unchanged, and all three are now proved equal. The equivalence checker still
gives no answer for 2 and 28 and cannot express the claim for 30, so an open
formal proof stands in for it there.

Mutant 2 clears bit 8 of ``new_bytes + in_bytes`` when line 0's epoch swaps.
That sum never exceeds 32. Each take of the write merge uses the next of the
eight store slots in order, and a slot is taken only when no queue entry
names it. The eighth take after a swap reuses the slot of the last take
before it, so by then every entry of the old epoch has left the queues,
``old_entries`` is zero and the next swap comes. At most eight takes of four
bytes are counted in between, whatever D, I, the tone count or the read
traffic is. A probe in a copy of the RTL recorded the largest sum at a swap
and the longest epoch in the twelve bench runs and in test=full_load,
ilv_rates, ring_capacity, backpressure, termination and half_beat: 32 bytes
and 9 cycles, on every line.

Mutant 28 takes the eight store slots in the order 2, 1, 0, 3, 6, 5, 4, 7.
Each slot is still reused exactly every eighth take, and the busy check,
the queue entries, the bank command's slot register and the store read all
use the renamed slot. The stall pattern and every bank write are therefore
those of the RTL, back-pressure timing included, and no figure or bound of
the specification can tell them apart.

Mutant 30 leaves line 1's count request of the table reader without its
reset. In reset the flop's input is 0, because the line enable and the table
write request come from registers of the register file, whose reset
synchronizer has the same depth and input as the reader's. The difference
lasts from the assertion of a reset to the next clock edge and makes one
read of count word 0. The wrapper's read flag and capture register are
reset, and after the release the capture register takes macro data only
after a new read, so neither the reader nor the BIST read-back, which both
read the capture register, sees that word.

The equivalence checker
~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-equiv`` now takes ``MUTANT_WALL``, the checker's budget for
each mutant. The patch of mutant 2 boxes the read scheduler as well, since
its argument needs only the write side and the ring accounting.

=======  ==============================================  ==========  =============================================
Mutant   Compared                                        Budget      Result
=======  ==============================================  ==========  =============================================
2        ``txenc_ilv``, boxes of 28 and the read         2,400 s     no answer (exit 2) after 2,241 s, and after
         scheduler                                                   2,186 s in the final run
10       ``txenc_ilv``, boxes as before                  2,400 s     proved equal, 382 s
28       ``txenc_ilv``, boxes as before                  2,400 s     no answer (exit 2) after 1,468 s, when its
                                                                     search had used its share of the budget
28       the same, but the registers without a reset     2,400 s     no answer (exit 2) after 1,467 s
         are set by the checker after the reset (a
         copy of the hook, not kept)
30       whole design                                    2,400 s     not equal (exit 1) at the count macro's
                                                                     A_MEN in reset, 127 s (188 s in a first run)
=======  ==============================================  ==========  =============================================

The checker's lines are in ``tools/logs/mutant_equiv.txt``. Its own report
of the runs on 2 proposed the setting of the second run of 28, which did not
help there either. For 30 the answer is right at the macro's pins, where the
checker compares every macro, so no setting of it can pass the mutant.

Open proofs
~~~~~~~~~~~

Where the checker does not pass, ``scripts/mutant_equiv.sh`` now runs the
proof harnesses that the patch names (``Proof:`` lines) with SymbiYosys,
k-induction and the Yices solver, and passes the mutant only if every
harness is proved. A harness instantiates the unchanged RTL modules and the
mutant's copies, renamed with the suffix ``_mutant``, and asserts that the
two sides agree on every signal that the rest of the design reads from
them. The RTL's own concurrent assertions are taken out of the copies
because they check the design's inputs in simulation, while a harness
leaves its inputs free. Registers without a reset power up alike, or as the
renamed image of each other for 28, which is the claim the checker makes
in its own runs (the RTL may power up in whatever state serves). Resets are
taken at clock-cycle steps: a reset low in a cycle acts on the outputs at
once and on the registers at the clock edge.

=======  ==========================  =====================================================  ======  =======
Mutant   Harness                     What it covers                                         Depth   Time
=======  ==========================  =====================================================  ======  =======
28       ``mutant_28_proof``         write merge, four bank queues, the bank command's      1       84 s
                                     store slot register (copied from the read
                                     scheduler) and the word write's store read (copied
                                     from ``txenc_ilv``). Pops are free while a queue
                                     holds an entry. Invariant: the mutant's state is the
                                     RTL's with the slots renamed.
30       ``mutant_30_proof``         line 1's table reader and its count macro wrapper.     2       4 s
                                     Both sides' macros stand for one memory, since the
                                     harness proves that they take the same writes: a
                                     read of the same address in the same cycle returns
                                     the same word, any other read any word. The line
                                     enable and the count write are low in reset.
2        ``mutant_2_queue``          one bank queue: line 0's entries of each epoch,        1       31 s
                                     counted at push and pop, equal those in the queue
2        ``mutant_2_bound``          write merge, four queues and the RTL's ring            1       52 s
                                     accounting, all inputs free: the sum at a swap is at
                                     most 32, with the queue counts above taken as given
2        ``mutant_2_proof``          the ring accounting and the mutant's copy, with the    1       3 s
                                     bound above taken as given
=======  ==========================  =====================================================  ======  =======

The three harnesses of mutant 2 lean on each other. ``mutant_2_queue``
assumes what the merge and the ring accounting give a queue (at most two
pushes within its room, one line and that line's tag, and a swap only when
the old epoch is empty), and ``mutant_2_bound`` asserts exactly that while
it assumes the queue counts. The queue's counts in a cycle depend only on
earlier cycles, so induction over time carries both. We first tried it all
in one harness, and the solver had not finished the induction step when we
stopped it after 13 to 23 minutes, in four variants. Split as above, each
part proves in under a minute.

The final run, ``make mutant-equiv THREADS=2 MUTANT_WALL=2400``, took
72 min 51 s, exited with 0 and printed (the checker's own lines left out)::

  mutant_2: unit txenc_ilv, 6 boxed modules, synthesis 1 s, equivalence 2186 s
  mutant_2: the equivalence checker did not pass (exit 2), so the open proof stands in
  mutant_2: mutant_2_queue proved by k-induction, depth 1, 31 s
  mutant_2: mutant_2_bound proved by k-induction, depth 1, 52 s
  mutant_2: mutant_2_proof proved by k-induction, depth 1, 3 s
  mutant_2: PASS (proved equal to the RTL by the open proof)
  mutant_10: unit txenc_ilv, 5 boxed modules, synthesis 4 s, equivalence 382 s
  mutant_10: PASS (proved equal to the RTL)
  mutant_28: unit txenc_ilv, 6 boxed modules, synthesis 2 s, equivalence 1468 s
  mutant_28: the equivalence checker did not pass (exit 2), so the open proof stands in
  mutant_28: mutant_28_proof proved by k-induction, depth 1, 48 s
  mutant_28: PASS (proved equal to the RTL by the open proof)
  mutant_30: unit txenc, 0 boxed modules, synthesis 11 s, equivalence 127 s
  mutant_30: the equivalence checker did not pass (exit 1), so the open proof stands in
  mutant_30: mutant_30_proof proved by k-induction, depth 2, 4 s
  mutant_30: PASS (proved equal to the RTL by the open proof)

With the default ``MUTANT_WALL`` of 1,800 s the target takes about an hour on
two threads. It stays outside ``make ci``.

Bad inputs
~~~~~~~~~~

Three patches of the current RTL, run with ``make mutant-equiv MUTANTS="2b
28b 30b" THREADS=1 MUTANT_WALL=600`` (15 min 22 s), all fail as they
should:

=======  ==========================================  ======================  ===================================
Patch    Change                                      Checker                 Open proof
=======  ==========================================  ======================  ===================================
2b       bit 5 of the same sum, so a swap of 32      no answer after 580 s   ``mutant_2_proof`` not proved;
         bytes loses them (test=interleaver and                              a bounded run of 20 steps finds
         test=ring_full stop with "output stalled")                          the registers parting at step 7
28b      only the queue entries take the renamed     not equal, 13 s         not proved; a bounded run finds
         slot, the store keeps the RTL's                                     the store read parting at step 1
30b      line 1's count request resets to 1          not equal, 175 s        fails at step 1; without its inner
                                                                             invariants a bounded run finds the
                                                                             capture register parting at step 3
=======  ==========================================  ======================  ===================================

``mutant_2_bound`` with the bound cut from 32 to 28 fails too: a bounded run
of 24 steps reaches a swap with 32 bytes at step 9 (11 min). The bound is
therefore reached in the harness, as in the bench.

Not checked
~~~~~~~~~~~

- The harnesses cut the design into units. For 28 the read scheduler's pop
  is free and its slot register and the store read are copied into the
  harness. For 30 the macro and its clock gate are models of the harness,
  and the reader's inputs other than the two held in reset are free. The
  composition into the whole design is argued, not run by a tool.
- Resets are modelled at clock-cycle steps. A reset pulse between two edges
  reaches the reader through its synchronizer, which holds it over at least
  one edge, so it is covered, but that was argued from the RTL.
- The sign-off mutant check was not run again, since neither the RTL nor
  the bench changed. It still counts 2, 28 and 30 as survivors, since its
  own proof of a survivor stops after about a minute. The proofs here answer
  them.

Release 1.3
-----------

The mends of release 1.3 changed the read scheduler, the ring flow, the bit
extractor, the sequencer, the mapper, the trellis step, the register file,
the APB slave and the table reader. Sign-off's mutant check on that RTL
(commit 77bb99f, the same RTL as release 1.3) left three survivors: 2, 28
and 11, whose mutation is the read scheduler's credit compare that
``mutant_10.patch`` holds (line 379 of ``txenc_ilv_rsched.sv``). The line 1
count request of mutant 30 now takes its reset at clock edges, and no mutant
of it was drawn. ``mutant_10.patch`` and ``mutant_11.patch`` were brought to
the mended read scheduler and sequencer (runs/stall_ring.rst), and
``mutant_30.patch`` no longer applies.

``make mutant-equiv THREADS=4`` on commit f052c5b (``MUTANTS`` 2, 10 and 28)
printed:

.. code-block:: text

   mutant_2: the equivalence checker did not pass (exit 2), so the open proof stands in
   mutant_2: mutant_2_queue proved by k-induction, depth 1, 27 s
   mutant_2: mutant_2_bound proved by k-induction, depth 1, 44 s
   mutant_2: mutant_2_proof proved by k-induction, depth 1, 3 s
   mutant_2: PASS (proved equal to the RTL by the open proof)
   mutant_10: unit txenc_ilv, 5 boxed modules, synthesis 3 s, equivalence 322 s
   mutant_10: PASS (proved equal to the RTL)
   mutant_28: unit txenc_ilv, 6 boxed modules, synthesis 2 s, equivalence 152 s
   mutant_28: PASS (proved equal to the RTL)

The bad inputs of the last section were not run again on the mended RTL.

Release 1.4
-----------

The mend of finding 39 changed the read scheduler, the packer and the bit
extractor. Sign-off's mutant check on that RTL left the same three
survivors, 2, 11 and 28, with 27 of 30 and 20 of 20 caught on both
revisions (runs/release_1_4.rst). 11 is still the credit compare of line
0's third window word, now at line 395 of ``txenc_ilv_rsched.sv``, which
``mutant_10.patch`` holds and which applies with an offset.

``make mutant-equiv THREADS=4`` ran in the working copy at commit 387f0c4,
whose RTL is release 1.4's, and printed:

.. code-block:: text

   mutant_2: the equivalence checker did not pass (exit 2), so the open proof stands in
   mutant_2: mutant_2_queue proved by k-induction, depth 1, 25 s
   mutant_2: mutant_2_bound proved by k-induction, depth 1, 48 s
   mutant_2: mutant_2_proof proved by k-induction, depth 1, 3 s
   mutant_2: PASS (proved equal to the RTL by the open proof)
   mutant_10: unit txenc_ilv, 5 boxed modules, synthesis 4 s, equivalence 1351 s
   mutant_10: FAIL (not proved equal to the RTL, see build/mutant_equiv/10/equivalence.log)
   mutant_28: unit txenc_ilv, 6 boxed modules, synthesis 2 s, equivalence 116 s
   mutant_28: PASS (proved equal to the RTL)

So the target fails. For mutant 10 the checker found a difference on the
interleaver unit, with the write side boxed and its outputs free:

.. code-block:: text

   Found difference for PO: g_queue[2].u_queue.pop (index 0)

The mutant lets line 0 read its third window word with up to 4 bytes less
credit than the word needs. Before the mend the packer's credit and the
window's byte sums kept a fixed offset modulo 8, since every chunk ended at
its place counted from P0, so the clipped bit never changed the compare. A
dry line's partial chunk now restarts the packer's chunks at any byte, so
that offset can change, and the compare can then let a read go that the
credit does not cover. We did not find whether the free write side of the
unit reaches such a state in a way that the block's own write side can.

Two probes in copies of the testbench with the mutant applied, not kept,
did not catch it: framer_stop_short, framer_stop_parity and
framer_stop_offset with 40 more symbols after line 0 is fed again, and line
0 alone at I = 4, D = 3 (P0 = 9) with a 2,048-tone table of heavy counts,
its framer stopped for 300 cycles after 1,003 bytes and then fed for six
symbols. Mutant 11 is therefore neither caught by the bench nor proved
equal on release 1.4's RTL, and stays open: it needs a case that fills
line 0's packer to its credit after a short chunk, with P0 not a multiple of
8, or a proof on a unit that keeps the write side.

Release 1.5
-----------

The mend of finding 40 changed the bit extractor's queue (commit 8eae56c),
and commit b990f9e the sequencer's plane and swap-mark updates. Sign-off's
mutant check (``signoff run signoff/txenc.toml --only mutants``) on that RTL
in the working copy, with commit bc3c9e6's bench, left four survivors of
the 30: 2, 11 and 28 as before, and a new one:

.. code-block:: text

   survivor 31 (all): rtl/txenc_bitx.sv:156: u_bitx.count_next[4] stuck at 1 (Yosys's $add, pin Y, bit 0 of 2)

That is bit 0 of line 2's ``count_next``, which since the mend serves only
the grant's room: the queue's own level counts the entries that a push
really adds. Stuck at 1, it turns a level of 2 into 3, so line 2's queue
takes at most two chunks. At two tones a cycle a turn takes a chunk every
two cycles or more, so no turn stalled, but line 2's packer then holds a
chunk more, its credit is 8 bytes less, and its reads of the ring lag.

Commit 028ab94 adds run_ring_fill_lines to test=ring_full: four lines with
the same settings and no strobe, each framer offering its line a beat while
it is ready, until every ring is full. The framer bytes that the lines took
must agree within one beat (4 bytes), the slack of the registered ready.
On the RTL the lines took 15,328, 15,328, 15,332 and 15,332 bytes on both
revisions; with the mutant applied by hand to a copy, line 2 took 15,320 and
the run failed. The check run again on commit 028ab94 left 2, 11 and 28, 27
of 30 and 20 of 20. The proofs of mutants 2 and 28, and the failed one of
11, are on the interleaver unit, whose files these commits did not change.
``make mutant-equiv THREADS=4`` ran again in the working copy on commit
2e887ae's RTL: mutant 2 passed by its open proofs (the checker exit 2 after
1,209 s, then the three harnesses in 23, 38 and 3 s), mutant 10 (survivor
11) failed again (equivalence 1,341 s, not proved equal), and mutant 28 was
proved equal (99 s), so the target still fails.

Probes on release 1.4's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second round of probes ran on the RTL of commit cba1e47 (release 1.4's),
with ``tests/cases/mutants/mutant_10_probe.patch`` applied to copies of the
RTL and bench. The patch adds a print to the read scheduler on every cycle
where, for any line and any of its four window words, the word is written,
the words before it are ready, the credit lies below the word's byte sum and
bit 2 of that sum is set, and the credit still covers the sum with bit 2
cleared: the cycles where clearing that bit would change a ready decision.
For line 0 and word 2 this is exactly the decision that mutant 11 changes.
The probe changes no logic.

==========================================  ====  ====================================
Run                                         Runs  Cycles printed
==========================================  ====  ====================================
the bench's 12 runs                         12    224, all in test=starved_line, on
                                                  line 0, words 0 and 1
framer_stop_offset, then 40 more symbols    1     words 0 and 1 only
(probe_offset_more)
line 0 alone or beside three fed lines,     21    none, or words 0 and 1 only
P0 = 4, 6, 8 or 9, its framer stopped for
30 to 20,000 cycles at random and fed
again, 40 to 100 symbols (probe_stops)
framer_stop_offset's start with lines 1 to  33    words 0 and 1 only
3 at 64 to 2,048 tones, some interleaved
(I = 5, D = 37; I = 7, D = 20), line 0 fed
again 0 to 600 cycles into the symbol that
skips it (probe_offset_loaded)
==========================================  ====  ====================================

One probe_stops run had I = 2 and D = 4, which are not coprime and so not a
legal setting; the bench failed it at the first beat. Thirteen runs of an
earlier variant, with random framer gaps in place of stops and not kept in
the patch, printed nothing. No run reached the mutant's decision: word 2 was
never printed. The prints
at word 0 are line 0 waiting with a credit of 6 bytes for the 7 bytes left
of its head word, after a part read to a chunk boundary (P0 = 9).

What such a cycle needs, worked out by hand from the RTL and not proved:

- After the words before it, every window word holds 8 bytes, so word 2's
  sum is word 0's plus 16. The mutant differs only where the credit is at
  least word 2's sum less 4 but below it, so at least 12 bytes above word
  0's sum.
- Credit and sums keep fixed offsets modulo 8, set by P0 and by the point of
  the line's last partial chunk. With P0 mod 8 = s and that point at stream
  byte X, the bit is set and the credit in range only if s is 1 to 4,
  (X + s) mod 8 is 5, 6, 7 or 0, and the line's next read starts at a chunk
  boundary, after a part read. framer_stop_offset (s = 1, X = 23) meets the
  first two, and its probes reach the chunk boundary; that is the wait with
  a credit of 6 above.
- From such a wait the credit must rise by 12 bytes or more before the line
  reads, which takes one cycle once it is ready. One chunk taken by the bit
  extractor frees at most 8 bytes, so the extractor must take two chunks in
  consecutive cycles, or the line must lose the choice to other lines for as
  long, or the written count must rise by 16 bytes or more in one step. In
  every probe the written count of line 0 rose 4 bytes a step, and at two
  tones a cycle the extractor appends two chunks in consecutive cycles only
  when a window holds fewer bits than its next beat takes.
- In the cases worked through, the early read changes the output only if no
  chunk is taken in the two cycles after it: the credit then falls below
  zero and wraps.

So mutant 11 stays open: neither caught nor proved equal. The probes leave
it open whether the block can reach that cycle at all.

Release 1.6
-----------

Release 1.6 changes the RTL only at four tones a cycle (design review,
finding 41), and at two tones a cycle it synthesizes to release 1.5's
netlist. ``run_ring_fill_lines`` now offers each line a beat only in its
own slot of four cycles, since at four tones a cycle a line that closed
last, fed in every cycle, let four beats past its registered ready
(runs/framer_pause.rst). With the slots the four lines took 15,328 bytes
each at two tones a cycle, and with survivor 31's mutant applied to a copy
line 2 took 15,320 and the run failed, as before. ``make signoff`` on commit
2512289 (runs/release_1_6.rst) left 27 of 30 and 20 of 20, survivors 2, 11
and 28 on both revisions; ``make mutant-equiv`` was not run again, since
the interleaver unit's RTL at two tones a cycle is unchanged.
