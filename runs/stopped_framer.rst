A framer that stops inside a chunk
==================================

A line whose framer stops after a symbol must still end that symbol's turn
when every position that the turn reads is written, and the next strobe must
skip the line (specification, Ring rule and Sequencer). Before commit 9b1a154
this held only when the line's data ended on a 64-bit chunk boundary counted
from P0, which is what test=framer_stop and test=framer_stop_interleaved
checked.

Cause and fix
-------------

On the RTL of commit 722170a the read scheduler read a ring word only once it
was written to its end (or up to the chunk boundary when P0 is not a multiple
of 8), the packer queued whole 64-bit chunks only, and the bit extractor
appended 64 bits a refill. A line whose data stopped inside a chunk kept up
to 7 readable bytes in the ring or in its packer. A turn that needed them
stalled on bits_short, and with it the symbol of every line.

The mend took three commits. Commit 9b1a154 made a line dry after seven
cycles in which its head word was unwritten and none of its words was read.
A dry line read the written bytes of its head word on their own, the packer
queued its partial chunk with its byte count (``ck_len``), and the bit
extractor appended that many bits. Commit 1537c7d had the packer offer the
partial chunk at its output once its queue was empty, in place of queueing
it, which saved about 1,000 cells of synthesis. Commit 5ed7206 took the
cycles since the framer's last byte in place of those since the last read:
a reader that caught up with a slowly fed line, as while the rings first
fill, had cut its stream into short chunks, and at 4 tones a cycle full load
at D = 37, I = 5 then took 8,197 cycles for a symbol of 8,195. A line is now
dry when its framer has given the ring no byte for 15 cycles and its head
word is not written to its end (specification, Banks, writes and reads).
Position P is then readable once n_in > P, as the Ring rule states.

The testbench followed in two steps. The model's staging helpers
(``framer_bytes`` and with it ``staged_bytes`` and ``first_beat_bytes``)
counted framer bytes to the end of the chunk that holds a turn's last bit,
plus one position. They now count to the byte that holds it. A strobe also
fails when a line that the bench expects to be skipped already has the
framer bytes of its first beat, so every expected skip rests on the model.

The cases
---------

Each case stops line 0's framer where its last turn's positions are all
readable, but its data ends inside a chunk counted from P0 with fewer bits
after the turn than a beat takes (29 at width 2). The case checks its own
geometry before it runs. Every beat is matched against the model, STATUS must
show LINE_SKIP for line 0 only and no STROBE_OVERRUN, and line 0 must run
again once it is fed.

.. list-table::
   :header-rows: 1
   :widths: 24 44 16 16

   * - Name (``+test=``)
     - Line 0
     - Stop (framer bytes, n_in)
     - Last turn
   * - framer_stop_short
     - N = 20, R = 0, I = D = 1, NT = 10, 80 bits a symbol
     - 20, 20
     - symbol 1
   * - framer_stop_parity
     - N = 22, R = 2, I = D = 1, NT = 10, 80 bits
     - 20, 22
     - symbol 1
   * - framer_stop_offset
     - N = 20, R = 0, I = 4, D = 3 (P0 = 9), NT = 10, 80 bits
     - 32, 32
     - symbol 1
   * - framer_stop_codewords
     - N = 76, R = 4, I = D = 1, NT = 350, 2,803 bits
     - 1,332, 1,404
     - turn 4, to position 1,401
   * - framer_stop_block
     - N = 238, R = 14, I = 38, D = 1 (P0 = 37), NT = 490, 4,070 bits
     - 1,000, 1,056
     - turn 2, to position 1,054

In the first three, line 0's table is five uncoded pairs of 15 and 1 bits,
and lines 1 to 3 run beside it (N = 8, R = 0, I = D = 1, NT = 10, counts from
2 to 15) with their framers feeding. New count tables for lines 0 and 2 are
loaded before symbol 1, and strobe 2 carries their sync flags, so line 2
swaps and line 0 holds its flag until it runs again. Symbol 1, with line 0's last bits, and
symbol 2, without line 0, must each take exactly their beats and line gaps,
with a strobe latency of at most 8 cycles. The last two cases run line 0
alone with random counts from 2 to 15, and their last turn must go one beat
a cycle.

The bench may hold twelve runs, so the five cases run at the end of
test=starved_line's run, after framer_stop and framer_stop_interleaved. Each
also runs alone under its name.

Before and after
----------------

Before is the RTL of commit 722170a with the new testbench, built and run
with tools/sim_build.sh and tools/sim_bench.sh:

.. code-block:: text

   framer_stop_short      ERROR at cycle 4014: output stalled: 17 beats still expected, next line 0 symbol 1 beat 3
   framer_stop_parity     ERROR at cycle 4014: output stalled: 17 beats still expected, next line 0 symbol 1 beat 3
   framer_stop_offset     ERROR at cycle 4026: output stalled: 17 beats still expected, next line 0 symbol 1 beat 3
   framer_stop_codewords  ERROR at cycle 5917: output stalled: 2 beats still expected, next line 0 symbol 3 beat 173
   framer_stop_block      ERROR at cycle 5449: output stalled: 2 beats still expected, next line 0 symbol 1 beat 243

In the first three, beat 3 of symbol 1 is the first that needs the bytes of
the partial chunk (stream bits 128 and up). After, on commit 5ed7206's RTL
(the same lines as on 9b1a154's):

.. code-block:: text

   framer stop, short chunk: symbol 1 took 23 cycles for 23 beats and gaps, strobe latency 8
   framer stop, short chunk: symbol 2 without line 0 took 17 cycles for 17 beats and gaps, strobe latency 8
   framer stop, parity: symbol 1 took 23 cycles for 23 beats and gaps, strobe latency 8
   framer stop, offset: symbol 1 took 23 cycles for 23 beats and gaps, strobe latency 8
   framer stop, codewords: turn 4 took 175 cycles for 175 beats and gaps, strobe latency 8
   framer stop, block: turn 2 took 245 cycles for 245 beats and gaps, strobe latency 8

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - RTL of 722170a
     - RTL of 9b1a154
   * - Five new cases, each alone
     - all stall (above)
     - all pass
   * - The 12 runs, Rev A, new testbench
     - 11 pass, starved_line fails at framer_stop_short
     - 12 pass
   * - The 12 runs, Rev B (patched copies), new testbench
     - not run
     - 12 pass, symbol 1 of the first three cases in 20 cycles (no line gaps)
   * - test=starved_line, Rev A
     - not run
     - 119,733 cycles, 2.9 s (2.6 s before the cases)
   * - test=interleaver, Rev A, the slowest run
     - not run
     - 18.7 s alone with the simulator of tools/
   * - Sign-off lock, design, bench and coverage (commit e585866's testbench)
     - not run
     - pass, lines 99.88% (1,614 of 1,616), branches 99.69% (648 of 650)

The coverage that sign-off leaves open is outside the mend: ``abort`` in
``txenc_ilv_setup`` (lines 83 and 84) and the word-aligned branch at line 53
of ``txenc_apb``. Every line of the dry-line logic in ``txenc_ilv_rsched``,
``txenc_ilv_pack`` and ``txenc_bitx`` is covered. Sign-off's slowest run was
test=interleaver at 9.7 s of its 40 s.

With the byte rule for staging and 9b1a154's RTL, test=interleaver's
full-load margins moved by 1 to 13 cycles at four settings, and at D = 43,
I = 11 the margin before strobe 2 fell from 1,880 to 1,661 cycles. That loss
came from the short chunks that 9b1a154 cut from a slowly fed line, which
5ed7206 removed (below). Every line was staged at every strobe.

On the final RTL
----------------

The table above was run on 9b1a154's RTL. On commit 5ed7206's RTL, with the
testbench of that commit, we ran again, one run at a time in the working
copy with the simulator of tools/:

=========================================  =====================  =====================
Run                                        2 tones a cycle        4 tones a cycle
=========================================  =====================  =====================
The 12 runs                                12 pass                12 pass
The five cases, each alone                 all pass               all pass
test=interleaver, margin at D = 43,        1,946 and 1,982        not read
I = 11, strobes 2 and 3 (cycles)
=========================================  =====================  =====================

The 4-tone build is a copy of ``rtl/`` with ``TONES_PER_CYCLE`` set to 4.
At 4 tones a cycle on 1537c7d's RTL, framer_stop_codewords took 89 cycles
for its 88 beats and full load at D = 37, I = 5 took 8,197 cycles for a
symbol of 8,195 (the same run passed on 722170a's RTL); on 5ed7206's both
pass (turn 4 in 88 cycles, framer_stop_block's turn 2 in 123).

Sign-off's lock, design, bench and coverage groups passed on commit 0ba84c3,
which has 5ed7206's logic. Lines were covered at 99.88% (1,614 of 1,616) and
branches at 99.69% (653 of 655). Only ``abort`` in ``txenc_ilv_setup`` and
the word-aligned branch of ``txenc_apb`` were missed, as before the mend, so
the idle count and the packer's read-in-flight count are covered. The
slowest run was test=interleaver at 10.6 s of its 40 s. Mutants were not
run.

Each new check was seen to fail once on a bad input, in copies of the
testbench: a stop at 24 framer bytes (its geometry check), line 0 expected to
be skipped at symbol 1 (the model's first-beat bytes, "line 0 is to be
skipped, but its 20 framer bytes hold its first beat (14)"), and
``pc_ready`` low 10% of the time ("symbol 2 without line 0 took 19 cycles
for 17 beats and gaps").

Probe
-----

A random probe in a copy of the testbench (not kept) ran 1,100 stops on
each of the RTLs of 9b1a154, 1537c7d and 0ba84c3: legal N and R, I from 1 to
40 and D from 1 to 24, NT up to 300 with counts from 0 to 15, one to four
turns, with and without the other lines fed, framer gaps of 0 to 95% while
feeding and ``pc_ready`` low 20% of the time. Every case ended its last turn, skipped the line at the
next strobe and matched the model when fed again. The same probe stalls on
commit 722170a's RTL in its first case.

Not run
-------

- Seeds other than 1 for the 12 runs. Only the probe used other seeds.
- The 4-tone build ran the bench only, with no sign-off group.
