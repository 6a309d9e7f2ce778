CI time: one routine for every bench run
========================================

``.ci/run`` reported 2,999 s (50 min) for the last landed submission, far
over its budget of about 20. Both runs below are fresh clones run under
``env -i`` with an empty ``HOME``, in this working session, with the kit's
extra DRC rules on Rev A's layout running beside them on three threads.

Before: commit 324d573
----------------------

.. code-block:: text

   03:34  .ci/run starts; Rev A's sign-off checks (lock, design, bench,
          coverage, mutants)
   04:18  Rev A's checks end: bench 1,432 s, coverage 1,441 s, mutants 2,654 s
   04:45  Rev B's checks end (bench 1,591 s)
   04:47  the flow to placement and its checks end: ci: PASS (73 min)

The bench, coverage and mutant checks each build the testbench and RTL in
Verilator. In each build one file, ``Vbench_txenc_tb__0.cpp``, took from
03:35:51 to 03:55:20 to compile, on one thread: it holds the testbench's main
initial block as one routine of 262,890 lines, into which Verilator had
inlined every run that the block's ``case (test_name)`` could call. The other
files of the build were compiled within a minute.

After: commits a17ddcc and ac7a427
----------------------------------

a17ddcc starts each run in an initial block of its own, which waits for the
main block's start and signals its end, so that each becomes a routine of its
own; the largest is now 69,061 lines. Verilator with the sign-off command's
options wrote the model in 9 s, and its ``make -j 4`` at ``-O1`` compiled it
in 1 min 28 s. All 12 runs printed the same lines as before on Rev A's RTL
and testbench and on Rev B's patched copies, and an unknown test name still
fails the bench. ac7a427 runs CI's three parts, which share no file, side by
side.

.. code-block:: text

   04:40:15  .ci/run starts on commit ac7a427
   04:42     Rev B's checks end (bench 110 s)
   04:43     the flow to placement and its checks end
   04:45     Rev A's checks end: bench 110 s, coverage 112 s, mutants 307 s
   04:45:24  ci: PASS (5 min 10 s)

The simulator and synthesis of the flow part had run on the same content
earlier in the session, and may have reused their own results, so a machine
that starts empty can take longer for that part; the sign-off checks build
with Verilator each time. The mutant check found the same three survivors (2,
11 and 28) and set aside the same 8 draws.
