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

The fault report gave this case with 14 tones of 14 bits at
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
cycle. On release 1.5 this loss was listed as a known weakness, not
mended; commit 48b1dc5 mends it (below).

Mend at 4 tones a cycle
-----------------------

A sweep of ``test=pause_probe`` (line 0 alone, the framer stopping at the
end of symbol 0's data, then single beats and the rest of symbol 1; added
with the mend) at width 4 on release 1.5's RTL found 78 of 300 settings
losing a cycle, 35 in symbol 0 and 43 in symbol 1. Traces of line 0 showed
two causes.

*Packer credit.* A line reads only as many bytes as its credit, the free
room of its packer less its reads in flight, and a byte's credit returns
about seven cycles after the read is chosen. With six chunks (55 bytes) and
one word read a cycle, nearly all the credit was in flight: in
``framer_pause`` the line in turn kept one or two chunks in its packer, its
reads were held to one word a cycle by the credit, and the two-part read of
the last word, which the framer had not written to its end, reached the
window a cycle late. With ten chunks at width 4 the packer keeps five or six
chunks during the turn and the symbol takes 59 cycles. (Eight chunks also
passed both cases, with three or four queued and the last chunk reaching the
queue in the cycle it was needed; ten were kept for the margin.)

*Short last entry.* At N = 240, R = 16, I = 8, D = 13 (P0 = 91) and 2,000
tones of 15 bits, symbol 1 took 501 cycles for 500 beats with ten chunks.
At the strobe the window held 68 bits and the bit extractor's queue three
entries, the last a short chunk of 4 bytes that the dry line had passed
during the framer's pauses; the packer held ten whole chunks behind it, but
the grant's room counted entries, so none could join it. The turn popped
the two whole entries and then the short one, which the join left alone
because the window was taking it, and the window held 54 bits for a beat of
58. At width 4 the room now counts the whole chunks that the queue will
hold after the cycle, three at most, and a fourth entry takes the short
bytes behind them, so the short entry is joined before the turn reaches it.

Both changes are parameters of ``TONES_PER_CYCLE``: at width 2 the packer
keeps six chunks and the room counts entries, and synthesis of ``rtl/`` and
of Rev B's patched RTL at commit 48b1dc5 gave the same netlists as release
1.5 (SHA-256 ``d94a73c4...`` and ``4d0a349f...``).

``make wide-bench`` (commit 2512289) runs, at width 4, the sign-off bench's
twelve runs, ``framer_pause``, ``framer_pause_lines`` and 300 settings of
``test=pause_probe`` from seed 1 on Rev A's RTL and on Rev B's patched copy,
and the same 300 settings at width 2. The settings have K a multiple of 4,
I and D coprime and the span within the ring beside a symbol's bytes. The
runs in the working copy, at width 4 on Rev A's RTL with ``rtl/txenc_bitx.sv``
and ``rtl/txenc_ilv_pack.sv`` taken from each commit:

===============================  ================  ======================================
RTL                              Runs passed       Misses
===============================  ================  ======================================
release 1.5 (commit c939a06)     233 of 314        framer_pause, framer_pause_lines,
                                                   starved_line (its framer_pause
                                                   follow-up), 78 settings
ten chunks only                  297 of 314        17 settings, all in symbol 1
joined short entry only          249 of 314        the three named runs, 62 settings
both (commit 48b1dc5)            314 of 314        none
===============================  ================  ======================================

On commit 48b1dc5 Rev B's copy also passed 314 of 314 at width 4, and the
300 settings passed at width 2 on both RTLs. Beside these, 1,000 settings
from seed 3 passed at width 4 and 600 at width 2 in the sweep's first form,
which also varied the number of single beats.

At width 4 with ten chunks, ``test=ring_full`` first failed:
``run_ring_fill_lines`` saw the four alike lines take 15,340, 15,344,
15,344 and 15,356 framer bytes before their ready stayed low. The packers
and bit extractors of all four lines were full alike and the rings differed
by 16 bytes: line 3 had closed last, alone, and the bench's framer then gave
it a beat in every cycle, so four beats passed its registered ready, where
a line sharing the framer with the others lets one pass. The case now feeds
each line in its own slot of four cycles; its lines then took 15,328 bytes
each at width 2 and 15,340 to 15,344 at width 4, and the mutant that it
was written for (line 2's ``count_next`` bit 0 stuck at 1, applied to a
copy) still took 15,320 on line 2 at width 2 and failed.
