Short chunks after framer pauses
================================

With ``pc_ready`` high, the beats of a staged line's turn follow one a cycle
(interface description, Precoder), and a symbol of four lines of 8,192 tones
takes 16,387 cycles in Rev A and 16,384 in Rev B (specification, Throughput
and latency; interface description, Line switches). On release 1.4's RTL a
turn lost a cycle when the line's framer had paused between single beats
before the line was staged.

Cause
-----

A line is dry when its framer has given the ring no byte for 15 cycles and
its head word is not written to its end. A dry line's written bytes reach
the bit extractor as a short chunk of 1 to 7 bytes (specification, Banks,
writes and reads). On the RTL of commit 7e96567 each short chunk took one
entry of the line's queue of three in ``txenc_bitx``, and the window appends
one entry a refill, and only while at most 64 bits remain. After a framer
that sent single beats with pauses of 15 cycles or more, the window held
just over 64 bits and the queue three chunks of 2 bytes, fewer bits than the
next turn's first beats take.

In the first case below, 19 bits of symbol 0's last read stay in the window.
Each single beat covers four ring positions across a chunk boundary at byte
lane 4 (P0 = 4), so it reaches the packer as two reads of 2 bytes, each
offered as a short chunk. The window stopped at 19 + 3 x 16 = 67 bits and
three 2-byte chunks waited in the queue. At the strobe the window went 67,
54, 41 and 28 bits, and the fourth beat, which takes 29, waited on
``bits_short`` for a cycle.

Mend
----

Commit 8eae56c has ``txenc_bitx`` join a chunk that reaches a queue whose
last entry is short to that entry: the chunk's first bytes fill the entry up
to 64 bits, and only its remaining bytes take a new entry. Every entry but
the last is then a whole chunk, so a refill of a line in its turn brings 64
bits whenever its queue holds two entries or more. The grant's room still
counts each push as one entry, so the queue never holds more than three.
The packer, the read scheduler and the window's refill rule are unchanged,
and every readable position still reaches the window.

The cases
---------

Both cases are in test=starved_line's follow-ups (in the sign-off bench) and
run alone as ``+test=framer_pause`` and ``+test=framer_pause_lines``. Each
checks its own setting before it runs and fails on a symbol that takes more
cycles than its beats and gaps, or a strobe latency over 8.

``framer_pause``: line 0 alone at N = 138, R = 2 (K = 136), I = 5, D = 1
(P0 = 4) and 234 tones of 15 bits, so every pair is coded and a beat takes
29 bits (27 for the last two pairs). The framer sends the 106 beats (424
bytes, n_in = 430) that stage symbol 0 and stops; 1,000 cycles later symbol
0's strobe comes. 100 cycles after its last beat the framer sends three
single beats 32 cycles apart and then the rest of symbol 1's data at one
beat a cycle, and 500 cycles after the last framer byte symbol 1's strobe
comes, with ``pc_ready`` high throughout.

``framer_pause_lines``: four lines of 8,192 tones at N = 178, R = 2, I = 5,
D = 1 (P0 = 4), counts of 15 but 31 tones of 14 bits, none among the first
32 or the last four. A symbol then takes 118,749 bits, 19 bits of its last
framer beat stay in the window, and n_in = 14,850 puts each later beat into
two reads of 2 bytes. Each framer holds to symbol 0's bytes until its line's
turn has ended, then sends three single beats 28 cycles apart and the rest
of symbol 1. Symbol 1's strobe comes 21,875 cycles after symbol 0's, with
every line staged.

The issue that reported the fault gave this case with 14 tones of 14 bits at
random places. On this bench that leaves 2 bits in the window, the six short
chunks then fit, and the case passed on release 1.4's RTL. With 31 tones the
window keeps 19 bits as in the first case, and the first version of the
case, with a 14-bit tone in line 3's fourth pair, also passed there, since
that beat takes 28 bits. The tones now start at tone 32.

Runs
----

Each ran in the simulator from commit 8eae56c's testbench, on release 1.4's
``rtl/txenc_bitx.sv`` (commit 7e96567) and on commit 8eae56c's, for Rev A
(``rtl/``) and Rev B (the patches of ``eco/`` applied to copies), with
``+verilator+seed+1`` as the sign-off bench runs.

============================  ==================  ==================  ==================  ==================
Case, symbol 1                Rev A, 7e96567      Rev A, 8eae56c      Rev B, 7e96567      Rev B, 8eae56c
============================  ==================  ==================  ==================  ==================
framer_pause (117 beats)      118 cycles, FAIL    117, pass           118, FAIL           117, pass
framer_pause_lines            16,388 cycles of    16,387, pass        16,385 of 16,384,   16,384, pass
                              16,387, FAIL                            FAIL
============================  ==================  ==================  ==================  ==================

Symbol 0 of each case took its beats' cycles on both RTLs. On commit
8eae56c the twelve runs of the sign-off bench and both cases alone pass on
Rev A and on Rev B.

At 4 tones a cycle
------------------

The RTL keeps the mapper's width as a package parameter
(``TONES_PER_CYCLE``), and the measured figures are those of width 2. With
the package set to 4 in a copy, the twelve runs of the sign-off bench pass on
commit 8eae56c's RTL, and both new cases fail, on both RTLs:

============================  ==========================  ==========================
Case (beats and gaps)         7e96567                     8eae56c
============================  ==========================  ==========================
framer_pause, symbol 0 (59)   60 cycles                   60 cycles
framer_pause, symbol 1 (59)   63 cycles                   60 cycles
framer_pause_lines, symbol 0  8,199 cycles                8,199 cycles
(8,195)
framer_pause_lines, symbol 1  8,202 cycles                8,199 cycles
============================  ==========================  ==========================

(The symbol 1 rows come from a copy of the bench that reports symbol 0 and
goes on.) The mend removes the short-chunk loss at width 4 too, and one lost
cycle a line is left, in symbol 0 as in symbol 1, with no pause of the framer
during the line's data, only its stop after it. A trace of line 0 in
``framer_pause`` at width 4 shows the cause. The read scheduler brings the
line about one ring word a cycle, with a missed cycle every few, against the
7.25 bytes that a beat of 58 bits takes, so the packer holds one or two
chunks and the bit extractor's queue mostly one. The line's last word was
read in two parts, the 4 bytes up to the chunk end and two cycles later,
dry, its 2 written bytes after it. The packer had no chunk to offer for a
cycle while the first part returned, the queue ran empty three cycles
later, and the window then held 22 bits for a beat of 56, which waited a
cycle. Width 4 is not the built width, and this loss is listed in the
README's known weaknesses, not mended.
