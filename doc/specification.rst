=========================
Umnak-TXENC specification
=========================

Umnak-TXENC encodes the downstream data of four vectored VDSL2 profile 35b
lines. Framer bytes pass through a Reed-Solomon encoder and a convolutional
interleaver, and a bit extractor, a 16-state 4D trellis encoder and a QAM
mapper turn them into constellation points for the precoder, two tones a
cycle. The line card chip carries four copies for its 16 lines.

The block is built in IHP SG13G2 as one flat level, ``txenc``, with twelve
RM_IHPSG13_1P_2048x64_c2_bm_bist SRAM macros. The plan estimated about 31,000
cells. Synthesis of the current RTL gives 61,755 logic cells (68,252 with
buffers and ties, runs/release_1_1.rst), so the estimate was exceeded,
mostly in the interleaver and the Reed-Solomon encoder (see Mapper width
below). It runs
on core_clk at 87.5 MHz (11.428 ns) and has an APB register port on its own
50 MHz clock. Rev A is the full layout. Rev B is a metal-only change of Rev A
that uses the spare cells placed in Rev A.

We keep the block flat because its size is well inside what the flow places
and times in minutes, and a partition would add abstracts and budgets with no
gain in timing or schedule. There is therefore no flat-timing script across
levels, and the whole IR-drop limit belongs to this one level.

Every port, every register and the outcome of every collision at them are
given in the interface description.


Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Function
   * - Framer input
     - ``txenc_in``
     - Two-beat input buffer on ``fr_*``, one registered ready per line.
   * - Reed-Solomon
     - ``txenc_rs``
     - GF(256) encoder, one beat of four bytes a cycle, remainder and byte
       count kept per line.
   * - Interleaver
     - ``txenc_ilv``
     - Write addressing, per-bank write queues, read stream and chunk packer
       per line, over four 2048x64 banks.
   * - Tone tables
     - ``txenc_tbl``
     - Order and count macros per line, table writes, staging and prefetch.
   * - Sequencer
     - ``txenc_seq``
     - Symbol strobe, a two-word table buffer per line, line turns, stall
       equation, plane select, output marks.
   * - Bit extractor
     - ``txenc_bitx``
     - Chunk transit register and three-chunk queue per line (a fourth entry
       for short bytes at width 4), 128-bit window and bit position per line,
       one pair a cycle at the current width.
   * - Trellis
     - ``txenc_tcm``
     - Wei 16-state 4D code, one step per pair, termination at symbol end.
   * - Mapper
     - ``txenc_qam``
     - QAM at 0 to 15 bits a tone, two pipeline stages.
   * - Output
     - ``txenc_out``
     - Two-beat output buffer on ``pc_*``, idles one cycle for a gap beat.
   * - Registers
     - ``txenc_apb``, ``txenc_regs``
     - APB slave in apb_clk, crossing into core_clk, register file.
   * - BIST port
     - ``txenc_bist``
     - Registers the ``bist_*`` bus, sequences entry and exit, selects
       ``bist_dout``.

Wrappers keep kit cells and macros out of the units: ``txenc_sram`` (one macro
with A_DLY tied high and a 64-bit capture register on A_DOUT), ``txenc_cg``
(clock gate with test enable, sg13g2_slgcp_1), ``txenc_sync`` (two-flop
synchronizer) and ``txenc_rst_sync`` (asynchronous assert, synchronous
release).

A framer beat carries four bytes of one line. Beats of different lines may
alternate in any order, because the encoder keeps each line's remainder. Each
byte then goes to its output position in that line's interleaver ring. When
the symbol timer strobes, the sequencer runs the enabled lines in turn, 0 to
3. During a line's turn the table reader delivers table words of four tones,
each used over two cycles, the bit extractor takes the bits of one tone pair a
cycle from the line's window, the trellis encoder codes the pair, and the
mapper turns its two tones into points.

Mapper width
------------

The mapper width is the parameter ``TONES_PER_CYCLE`` in ``txenc_pkg``, and it
is set to 2. It was planned at 4, with 2 to 4 accepted and the cell count as
the deciding figure. Both widths were synthesized from the RTL of that time
(commit cba8d80) with the same script and settings (runs/synth_width.rst):

.. list-table::
   :header-rows: 1

   * - Width
     - Cells
     - Logic cells, without buffers and ties
   * - 4 tones a cycle
     - 59,604
     - 54,032
   * - 2 tones a cycle
     - 56,977
     - 51,890

Both counts lie well above the planned 31,000 cells. Most of the excess is in
the interleaver (about 24,000 cells on that RTL for the per-line chunk
packers, the per-bank write queues and the write address generator) and in the
Reed-Solomon encoder (about 7,000 cells for the per-line remainders and the
constant maps of all nine values of R). The width moves only the recursion
and the mapper, about 2,100 logic cells, so we took 2, which comes nearer the
estimate. No function was removed to approach it. At width 2 the design codes
one pair a cycle, uses each table word over two cycles and fills output slots
0 and 1 only. Width 4 codes two pairs a cycle and stays in the RTL, with
deeper chunk queues where a turn's rate needs them (see Banks, writes and
reads, and Bit extraction and trellis coding). The measured figures in this
specification are those of width 2; ``make wide-bench`` runs the bench at
width 4 as well. The RTL grew
after the decision, through findings 10 to 14 of the design review and the
interleaver's full-load change, and synthesized to 68,264 cells (62,153
logic) for release 1.0, of which the full-load change added about 3,700 in
the interleaver (runs/ilv_rates.rst). With the chunk-grant fix of release
1.1 it synthesizes to 68,252 cells (61,755 logic).

The one-cycle recursion
-----------------------

Trellis state and bit position carry from one pair to the next, so the pairs
of a cycle and their updates sit in one register stage. The bit counts of the
pairs are known one stage earlier, in the sequencer's issue register, so that
stage holds an extraction from the window (at most 29 bits at width 2, 58 at
width 4), the trellis steps and the position update. Everything else is
pipelined around it. The prefetch stages (order and count reads, capture,
count decode, the sequencer's word buffer and bit counts) run ahead, and the
two mapper stages and the output register run behind.


Reed-Solomon code
=================

The code is over GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and the primitive element alpha = 0x02. The generator for R parity
bytes is

    g(x) = (x + alpha^0) (x + alpha^1) ... (x + alpha^(R-1))

so for R = 2 it is x^2 + 3x + 2. The encoder is systematic. With the K data
bytes d(0) to d(K-1) of a codeword, d(0) first, the message polynomial is
m(x) = d(0) x^(K-1) + ... + d(K-1) and the parity is p(x) = m(x) x^R mod g(x).
The codeword is the K data bytes in order followed by the parity bytes from
the highest coefficient down, p(R-1) first and p(0) last. In a beat,
``fr_data[7:0]`` is the first byte.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Parameter
     - Legal values
   * - R, parity bytes
     - 0 to 16, even
   * - N, codeword bytes
     - 8 to 255
   * - K = N - R, data bytes
     - a multiple of 4, at least 4

Because K is a multiple of 4 and R is even, every legal N is even, so the
largest is 254. The hardware does not check these rules. A line configured
outside them gives output that this specification does not define, and the
other lines run as specified. Its codewords take at most four parity cycles of
the shared encoder, as R = 16 does, and its ring and remainder are its own.

Codewords start on beat boundaries, since K is a multiple of 4. After the K-th
data byte of a line the encoder sends the R parity bytes in ceil(R/4) cycles,
four bytes a cycle and two in the last cycle when R mod 4 = 2. It accepts no
beat of any line in those cycles. With R = 0 no parity is sent. Enabling a
line clears its remainder and byte count.

The remainder update over four bytes is a chain of four multiply-adds by the
generator coefficients. These are constants for each R, so the chain is built
from constant multipliers selected by R. A chain of general GF(256)
multipliers would not meet the period.

``fr_first`` marks the first beat of a codeword. If it is set on a beat that
is not the first of a codeword, FRAME_ERR of that line is set. A first beat
without the mark is allowed. The data is encoded normally in both cases, with
no realignment.


Interleaver
===========

Each line has a block length I from 1 to 255 and a depth D from 1 to 64, with
I and D coprime. The line's byte stream (data and parity in order, counted
from the line's enable) is numbered n = kI + j, with 0 <= j < I. Byte n goes
to the output position

    P = kI + jD

which delays byte j of every block by (D - 1) j bytes. The span of the line
is (D - 1)(I - 1) bytes.

The output stream of a line is the byte at position P0, then P0 + 1 and so
on, with P0 = (I - 1) D. Because I and D are coprime, every position from P0
on receives exactly one byte. Positions below P0 are skipped. Byte kI + j is
dropped when kI + jD < P0, which happens to (I - 1)(D + 1) / 2 bytes after
each enable, and (I - 1)(D - 1) / 2 positions below P0 are never written. For
example, I = 5 and D = 2 give P0 = 8, bytes 0, 1, 2, 3, 5 and 6 are dropped,
and positions 1 and 3 stay empty. Note that D = 1 with I above 1 drops the
first I - 1 bytes although no byte is delayed.

The hardware does not hold a dropped byte back. It writes the byte like any
other, to the ring location of its position below P0, and that location is
never read as that position. Later positions that share the location are
written again before they are read, so the output is exactly as if the byte
had been dropped.

Rings
-----

Each line owns word addresses 512l to 512l + 511 in each of the four banks,
so address bits [10:9] are the line number. Byte lane b of a word is bits
[8b+7:8b]. Every line's ring holds CAP = 16,384 bytes, whatever its I and D.
Position P maps to

* q = P mod 16384 and word w = floor(q / 8), with bits w[10:0],
* address 512l + floor(w / 4), byte lane q mod 8,
* bank w[1:0] on a plain line, w[1:0] xor (w2 xor w3, w3 xor w7) on a skewed
  line and w[1:0] xor (w4, w3 xor w4) on a Gray line, the first term being
  bank bit 1.

A line is skewed when D is 16, 17, 30 to 35, 48, 49 or 59 to 61, Gray when D
is 62 to 64, and plain at every other depth and whenever I or D is 1. In all
three orders each aligned group of four words lies in four different banks,
and any two consecutive words lie in two different banks, so sequential reads
can always take two words a cycle. As an example, position 200 of line 0 is
word 25, address 6, lane 0, in bank 1 when the line is plain, bank 2 when it
is skewed and bank 3 when it is Gray.

The skew is there for the write rate. The four bytes of a beat within one
block lie D bytes apart, so at D = 16 they fall in words w, w + 2, w + 4 and
w + 6, which in plain word order are two words in each of two banks, beat
after beat, and at D = 32 and 64 all four fall in one bank. Near D = 64 the
words lie about eight apart (w, w + 8, w + 16 and w + 24 at D = 64), and the
skew still puts them in two banks, two words each. The Gray order adds the
Gray code of w[4:3] to the bank, which takes four different values over those
words, so such a beat writes one word to each bank. The depths listed come
from the bank mapping analysis in runs/ilv_rates.rst. With I = 1 or D = 1 the
positions run in byte order and the line is always plain.

Ring rule
---------

A line reads bytes only from its ring, so the ring must hold the next symbol
while the span's bytes wait for their turn. Let B be the data bits that the
line's symbol takes (see Bit extraction) and S = ceil(B/8). A configuration
meets the ring rule when

    S + (D - 1)(I - 1) + 128 <= CAP

The 128 bytes are the margin of ``ring_ok`` below. At the full load of 8,192
tones at 15 bits, B = 118,780 and S = 14,848, so at D = 16 the span may be at
most 1,408 bytes, which allows I up to 93.

The interleaver keeps, per line, the count n_in of bytes accepted since the
enable and the next position rd_pos to read. Position P is readable once
n_in > P, and every readable position reaches the bit extractor. The last
bytes of a line whose framer has stopped follow within a few cycles (see
Banks, writes and reads). Byte n may be written only while
n + span < rd_pos + CAP. The registered flag

    ring_ok[l] = (rd_pos + CAP) - (n_in + span) >= 128

is one of the terms of ``fr_ready[l]``. The margin covers the beats that have
passed the registered ready, in the input buffer and the Reed-Solomon
pipeline, with their parity. At K = 4 every beat closes a codeword and brings
up to 20 ring bytes. So the write limit itself never holds up the shared
path, and a full ring holds back only its own line's beats.

A line whose configuration breaks the ring rule still runs. Its turn stalls
while it waits for framer bytes, and the throughput and latency targets do not
apply. For every legal I and D the capacity exceeds the span plus the margin,
so a line never locks up.

For example, at D = 9 and I = 64 a table of 8,192 tones at 11 bits gives
B = 86,012 and S = 10,752, so the rule needs 10,752 + 504 + 128 = 11,384
bytes, which the ring holds. It is test=ring_full's last symbol.

Banks, writes and reads
-----------------------

Reads have priority over writes. Each cycle one line reads one word, or two
words when they lie in different banks, the active line first and then the
others in turn. The macro gives read data two cycles after the address
(address in cycle t, word in the capture register in cycle t + 2). A chunk
packer per line assembles the line's output bytes in order into 64-bit chunks
(first byte in bits [7:0], bit 0 first). A word is read once it is written to
its end. When P0 is not a multiple of 8, every chunk ends inside a word, and
the bytes of the head word up to that end are read on their own once they are
written, so that a chunk never waits for later positions. The packers of all
lines are kept filled, the active line first, so the next line's first chunks
are ready before its turn.

A line reads only as many bytes as its credit: the free room of its packer,
less the bytes of its reads in flight. A byte's credit returns about seven
cycles after the read is chosen, when its chunk leaves for the bit
extractor. Each packer holds six chunks at width 2, where a turn takes at
most 29 bits a cycle, and ten at width 4, where it takes up to 58, so that
the line in turn keeps chunks queued ahead of the bit extractor at either
width.

A line is dry when its framer has given the ring no byte for 15 cycles and
its head word, the next word to read, is not written to its end. A dry line
reads the written bytes of its head word on their own. Once the line is dry,
its chunk queue is empty and none of its reads is in flight, the packer
offers its partial chunk of 1 to 7 bytes itself as a short chunk, with its
byte count (``ck_len``, where 0 stands for a whole chunk) and its empty
bytes at 0. The bytes stay in order, because the short chunk follows every
queued chunk. When it is taken, its bytes return to the line's credit, and
the bit extractor appends only the bits that it holds. When the framer sends
again, the rest of the head word is read as usual and the line's later bytes
start a new chunk. The bit extractor joins the chunks that follow a short
chunk to it (see Bit extraction and trellis coding), so the pauses of a
framer cost a line's turns no refill.

The bytes of one beat that fall in one word of one bank are written together,
as one write with the bit mask. A beat therefore makes one to four bank
writes. With D = 1 its four bytes usually share a word, and from D = 8 on
they lie in four different words. A bank takes at most two words of a beat
in one cycle. When a third word of the beat falls in the same bank, the bytes
before it are queued and the rest follow in the next cycle. Each bank has a
write queue of eight entries, and a bank writes the head of its queue in every
cycle in which no read claims it. The bytes of up to eight beats wait in a
shared store until their last entry is written. When a queue or the store
lacks room for a beat, the interleaver holds the Reed-Solomon output, and the
shared input buffer fills.

The input rate of the unit therefore depends on the configuration. We
measured it for one line alone, from an empty ring, with the framer offering
a beat every cycle and only the packer reading (test=ilv_rates, which is not
in the bench list, runs/ilv_rates.rst, and for the last column
runs/stall_ring.rst). The rate is not a term of
``fr_ready``, which the ring rule and ``ring_ok`` govern.

.. list-table:: Interleaver input rate, bytes a cycle
   :header-rows: 1

   * - D
     - I = 2
     - I = 3
     - Large I
     - Largest I of the ring rule at full load
   * - 1
     - 4.00
     - 4.00
     - 4.00 (I = 253)
     -
   * - 5
     - 2.00
     - 3.00
     - 4.00 (I = 253)
     -
   * - 8
     -
     - 3.00
     - 4.00 (I = 253)
     -
   * - 9
     - 2.00
     -
     - 4.00 (I = 253)
     - 4.00 (I = 176)
   * - 16
     -
     - 3.00
     - 3.88 (I = 253)
     - 3.88 (I = 93)
   * - 24
     -
     -
     - 4.00 (I = 253)
     - 4.00 (I = 61)
   * - 64
     -
     - 3.00
     - 4.00 (I = 253)
     - 3.99 (I = 23)

At I = 2 and 3 a beat can reach three interleaver blocks, and such a beat is
taken over two cycles. Over every D and every I from 4 to 255 that is prime
to D, the bank mapping analysis (``scripts/ilv_bank_map.py --every-block``)
gives 3.28 bytes a cycle as the lowest write rate, at D = 28, with 3.28 at
D = 29 and 37 and 3.29 at D = 27 next. Its first run, over a list of block
lengths only, had given 3.29 at D = 27.

At the full load of four lines of 8,192 tones at 15 bits a symbol takes S =
14,848 ring bytes a line (see Ring rule), so the interleaver must take 59,392
bytes in 21,875 cycles, 2.72 bytes a cycle, while the turns read as many.
test=interleaver runs this load for three symbols at each setting below, with
the framer offering a beat of a ready line in every cycle and the strobes one
symbol period apart. By every strobe each line must have had the framer bytes
of its whole next turn. The margin is the time from the last line's last
such byte to the strobe (runs/stall_ring.rst).

.. list-table:: Full load with reads
   :header-rows: 1

   * - Setting
     - Ring bytes a cycle during the turns
     - Smallest margin to a strobe, cycles
   * - D = 64, I = 23
     - 3.54 to 3.55
     - 5,188
   * - D = 16, I = 93
     - 3.53 to 3.54
     - 5,111
   * - D = 39, I = 7
     - 3.33 to 3.42
     - 3,419

D = 64 and 16 are run at the largest I that the ring rule allows there at
this load. D = 39 with I = 7 is the slowest setting that our cycle model of
the write path with reads found. The review of the full-load change, with a
cycle model of its own, named other settings, and RTL probes of them gave
smaller margins than D = 39, the smallest at D = 43 with I = 11. That setting
and D = 37 with I = 5, four lines in step that the review's model put below
the load, now run in test=interleaver too:

.. list-table:: Full load with reads, settings from the review
   :header-rows: 1

   * - Setting
     - Smallest margin to a strobe, cycles
   * - D = 43, I = 11
     - 1,946
   * - D = 37, I = 5
     - 3,245

``make ilv-sweep`` runs the same load at every legal setting, 3,143 in all
(runs/ilv_sweep.rst). Every line was staged at every strobe except at I = 2.
The smallest margins are at I = 3, where a beat that reaches a third block is
also taken over two cycles, from 266 cycles at D = 49 to 1,017 (D from 2 up).
From I = 4 up the smallest is 1,890 cycles at D = 53 with I = 11, then the
1,946 of D = 43 with I = 11 above.
I = 2 is the exception, and an open limit of the write generator. Its input
rate of 2.00 bytes a cycle is below the 2.72 that full load needs, so at that
load four lines at I = 2 fall further behind with every symbol at every D
from 3 up (runs/ilv_rates.rst). At D = 1 the positions run in byte order, no beat is
split, and the lines are staged.

.. list-table:: Bank budget per symbol, each bank, worst load
   :header-rows: 1

   * - Use
     - Bank cycles
   * - Writes, at most one per byte, a quarter of them in each bank
     - up to 15,360
   * - Word reads, one or two words a cycle over the banks
     - 1,920 to 3,840
   * - Total, against 21,875
     - up to 79% to 88%

Every aligned group of four words spans the four banks, so a line's 15,360
bytes, which cover most of its ring, are written a quarter to each bank over
the symbol, whichever order the line uses. Within a few beats a bank can get
more than its quarter, which the queues absorb.


Tone tables
===========

Each line has an order macro and a count macro. The order macro holds the
tone index of every table position, and the count macro holds the bit counts
in two planes, active and pending. A bit swap changes counts without changing
the order, so only the counts are double-buffered. A full entry of 13 + 4 bits
would not fit two complete tables into two macros.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Macro
     - Word
     - Contents
   * - Order, line l
     - w, 0 to 2,047
     - Tone indices of positions 4w to 4w + 3, position 4w + i in bits
       [13i+12:13i]. Bits [63:52] are 0.
   * - Count, line l
     - 512p + w, w from 0 to 511
     - Bit counts (0 to 15) of positions 16w to 16w + 15 in plane p, position
       16w + i in bits [4i+3:4i].

A line uses positions 0 to NT - 1, where NT is even, from 2 to 8,192. The
table order is the order in which tones are coded and sent.

Each line has a plane select, ``plane[l]``, which is 0 after reset. Count
writes from APB always go to the pending plane, 1 - ``plane[l]``. The order
can be written only while the line is disabled. A sync flag that comes with an
accepted strobe flips the line's plane select for the symbol that the strobe
starts, so the pending table becomes active and the old active plane becomes
pending. The first beat of that line in that symbol carries ``pc_swap``. A
line that the strobe skips holds its flag until its next symbol (see
Sequencer).

After reset, plane 0 is active but the count writes fill plane 1, so the first
symbol of every line must carry its sync flag. The same holds after a core
reset alone, since the plane select returns to 0, and after BIST, which
keeps the plane selects but leaves both planes undefined.

During a line's turn the reader reads the order macro once a word, which is
every other cycle at width 2, and the count macro once every four words, so
count writes take the free count-macro cycles.

Staging
-------

Between turns each line's reader holds the line's first five table words
(positions 0 to 19) decoded in a five-entry buffer, each with the counts of
both planes. Staging therefore reads order words 0 to 4 and count words 0 and
1 of both planes, two count reads a word. The sequencer pulls words from this
buffer only after the strobe has flipped the plane selects, and keeps the
counts of the line's new plane, so a sync flag that comes with the strobe
costs no table read. The fifth word is staged because the first streamed
read is issued once a staged word has left and its word arrives four cycles
later. After the strobe the reader reads the count words of the chosen plane
only. After the last word of the turn it starts again from word 0. The strobe
starts only the readers of the lines that run, so a skipped line keeps its
staged words, and a count write to one of them refreshes them as between
turns.

A count write to a staged word (count word 0 or 1 of either plane) refreshes
the staged words when the line is not in its turn. Order writes are taken
only while the line is disabled, and the enable and a change of NT stage the
line again.

A line is staged for the latency target when both of these hold:

* at least 64 cycles have passed since the last of its enable, the end of its
  previous turn, and the completion on APB of the last write to its table,
* its ring holds every byte that its symbol reads, and at least 300 cycles
  have passed since the framer handed over the last of them. That is the
  margin that the testbench gives before it measures the latency.


Sequencer
=========

``st_strobe`` passes an input register. A strobe is accepted when no symbol is
in progress and BIST is not active. An enabled line is ready at the strobe
when its window holds the largest take of a beat (29 bits at width 2, 58 at
width 4). This is the bit extractor's registered flag ``ample``, read in the
cycle in which the strobe leaves the input register. On an accepted strobe:

* the enabled lines that are ready take their turns in order 0, 1, 2, 3, and
  disabled lines are passed over,
* every enabled line that is not ready is skipped for this symbol. It sends
  no beat, does not count as busy, and sets its LINE_SKIP bit in STATUS,
* every line that is not skipped and has a sync flag flips its plane select,
  clears its PEND_DONE bit and marks its symbol for ``pc_swap``, whether or
  not it is enabled. Its flag is either ``st_sync`` of this strobe or a flag
  held from an earlier strobe,
* a skipped line holds its sync flag, if it has one, in place of flipping.

A held flag is applied at the next accepted strobe that does not skip the
line, whether the line then runs or is disabled. So the plane flip, the
PEND_DONE clear and the ``pc_swap`` mark of a skipped line all come with its
next transmitted symbol. A line holds at most one flag. A second sync flag
that arrives while one is held has no further effect, so the line flips once
and not twice. Held flags are cleared by a core reset and are kept through
BIST.

For example, suppose line 0's framer stops (a retrain) after its data for
symbol 1. Its turn in symbol 1 uses the last of its bits, so at the strobe of
symbol 2, which carries sync flags for lines 0 and 2, line 0 is not ready.
Lines 1, 2 and 3 run with no cycle lost, line 2 with the new table and
``pc_swap``. Line 0 sends nothing, LINE_SKIP[0] is set, and its plane and
PEND_DONE stay as they were. Once the framer has sent its data again, line 0
runs at the next strobe with its new table and ``pc_swap``, with or without a
sync flag on that strobe.

Only the start of a turn is decided this way. A line that runs short of bits
in the middle of its turn still stalls the sequencer until its data comes,
because the framer must keep a running line fed.

A symbol is in progress from its accepted strobe until the sequencer has
issued its last beat. A strobe during a symbol is ignored together with its
sync flags and sets STROBE_OVERRUN. A strobe with no enabled line only flips
the planes of the flagged lines.

A line's turn sends its NT tones in table order, ``TONES_PER_CYCLE`` tones a
beat, so it takes ceil(NT / ``TONES_PER_CYCLE``) beats. A line is busy from
the strobe until its turn ends, and a change of its enable waits until it is
not busy. A line enabled during a symbol runs from the next strobe.

Each enabled line has a buffer of two table words in the sequencer, filled
from the table reader under a ready that leaves a register. Every line that
runs starts to pull words in the cycle after an accepted strobe, once the
plane selects have flipped, so every word in a buffer belongs to the running
symbol and carries the counts of its chosen plane only. A line stops pulling
at its last word, because the reader then stages the next symbol. The ready
comes from a register because the sequencer in the east column and the table
readers of the western lines on the south street lie about 3 mm apart.

The sequencer issues a beat in every cycle in which

    stall = out_full | bits_short | table_empty | line_gap

is low. The terms are kept apart in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Meaning
   * - out_full
     - The output buffer cannot take another beat, because ``pc_ready`` is
       low.
   * - bits_short
     - The line's window holds fewer bits than the beat in the issue
       register takes. The compare is registered. It is made a cycle ahead,
       on the window as it leaves that cycle and the take of the beat that
       the issue register then holds, so a turn whose bits are in the window
       runs to its end.
   * - table_empty
     - The line's word buffer in the sequencer is empty.
   * - line_gap
     - Rev A only. Set when a line's last beat is issued and cleared when the
       gap beat is issued. Rev B removes this term.

In Rev A the output idles for exactly one cycle after the last beat of every
line, also the last line of a symbol, whatever ``pc_ready`` does. The idle
cycle travels down the pipeline as a gap beat. While line_gap is set the
sequencer issues, as soon as out_full and bits_short allow, one beat with
every tone slot empty, no data bits, no marks, and the line that has just
ended. The bit extractor passes it without waiting for window bits, and it
changes no window and no trellis state. The mapper passes it with empty
slots. The output unit takes any beat with no tone slot valid as the gap. It
takes a place in the output buffer like a beat and then holds the output
register for one cycle with ``pc_valid`` low, before the next beat may enter.
So when ``pc_ready`` is low while a last beat waits at the port, the gap
waits behind it in the skid register, and the next line's first beat cannot
close it up.

The next line's table word, bit position and window are prefetched while the
current line ends, so switching lines costs only the gap cycle.


Bit extraction and trellis coding
=================================

The bit stream of a line is its interleaver output in byte order, each byte
least significant bit first. Each line has a 128-bit window, in which bit 0 is
the next bit of the stream, and a count of the valid bits. A chunk of up to
64 bits, the head of the line's queue, is appended whenever at most 64 bits
remain. A chunk is shorter than 64 bits only when it comes from a dry line
(see Banks, writes and reads). Bits left over at the end of a turn stay for
the line's next symbol.

Chunks cross from the interleaver's packers on the north street to the bit
extractor in the east column in two register stages. A registered ready
grants one line a cycle, among the lines that offer a chunk and have queue
room, the line in turn first, and the granted chunk passes
a transit register into that line's queue of three chunks. A chunk that
reaches a queue whose last entry is short fills that entry up to 64 bits,
and only its remaining bytes take a new entry, so every entry but the last
holds a whole chunk, and a refill of a line in its turn brings 64 bits
whenever the queue holds two entries or more. At width 4, where a turn takes
up to 58 bits a cycle, a grant's room counts the whole chunks that the queue
will hold, three at most, and a fourth entry takes the short bytes behind
them, so a short last entry is joined before the line's turn reaches it. At
width 2 the room counts entries. The line in turn
refills its window from its queue in the cycle in which it takes bits. The
other lines refill in cycles in which the sequencer's issue register is empty,
which is the case between turns and between symbols. The trellis state of a
line is 0 at the start of each of its turns.

Pair m is the table positions 2m and 2m + 1. Its first tone (x) has bx bits
and its second (y) has by bits, and z = bx + by. At width 2 a cycle codes
one pair. At width 4 the pairs of one cycle are positions (4w, 4w + 1) and
(4w + 2, 4w + 3).

* The pair is coded when bx >= 2 and by >= 2, and uncoded otherwise.
* A coded pair terminates (term) when it is one of the last two pairs of the
  table.

.. list-table:: Data bits taken by a pair
   :header-rows: 1

   * - Pair
     - Bits taken
   * - Coded, not terminating
     - z - 1
   * - Coded, terminating
     - z - 3
   * - Uncoded
     - z

Bits are taken least significant first, so d0 is the next bit of the window.
A coded pair forms u0 to u(z-1) from the state S = (S3, S2, S1, S0) and the
data bits:

* u0 = S0,
* not terminating: u1 to u(z-1) = d0 to d(z-2),
* terminating: u1 = S1 xor S3, u2 = S2, and u3 to u(z-1) = d0 to d(z-4).

The coset bits are

* v0 = u3, v1 = u1 xor u3,
* w0 = u2 xor u3, w1 = u0 xor u1 xor u2 xor u3,

and the rest follow in order, v2 to v(bx-1) = u4 to u(bx+1) and w2 to
w(by-1) = u(bx+2) to u(z-1). The next state T is

* T0 = S1 xor S3 xor u1, T1 = S2 xor u2, T2 = S0, T3 = S1.

These are the state machine and the termination of the trellis coder of
ITU-T G.993.2, and two terminating steps in a row bring any state to 0. From
state 0, for example, a pair's u1 becomes the next coded pair's u0. An
uncoded pair takes
v = d[bx-1:0] and w = d[bx+by-1:bx] and leaves the state unchanged. Tone x is
mapped from v (bx bits) and tone y from w (by bits).

The bits that a symbol of a line takes are therefore

    B = (sum of all counts) - (coded pairs) - 2 (terminating pairs)

A tone with a count of 1 always makes its pair uncoded. A tone whose count is
0, for example after a bit swap, stays in the order and in the output with its
slot valid. It takes no bits and gets the point (0, 0), and its pair is
uncoded. The trellis ends a symbol in state 0 only when both of the last two
pairs are coded. This does not affect the next symbol, which starts from 0.
The interface description gives the rule that software must keep for the
last two pairs and the state in which other tables end (Trellis
termination).


QAM mapping
===========

A tone with b bits and value v = (v(b-1) ... v0) gets the point (X, Y). The
coordinates are 10-bit two's complement numbers.

* b = 0: (0, 0).
* b = 1: X = Y = -1 when v0 = 1, else +1.
* b even, from 2: X is the two's complement number with the bits
  (v(b-1), v(b-3), ..., v1, 1), most significant first, and Y the one with
  the bits (v(b-2), ..., v0, 1). Each has b/2 + 1 bits.
* b = 3: v = 0 to 7 give (1, 1), (3, -1), (-1, -1), (1, -3), (-3, -3),
  (-1, 3), (3, 3) and (-3, 1).
* b odd, from 5: with c = (b + 1)/2, X has the bits (Xc, Xc-1, v(b-4),
  v(b-6), ..., v1, 1) and Y the bits (Yc, Yc-1, v(b-5), v(b-7), ..., v0, 1),
  c + 1 bits each. The five most significant bits v(b-1) to v(b-5) give the
  two top bits of each by the table below, in which x stands for either value.

.. list-table:: Top bits of X and Y for odd b from 5
   :header-rows: 1

   * - v(b-1) ... v(b-5)
     - 000xx
     - 001xx
     - 010xx
     - 011xx
     - 1000x
     - 1001x
     - 101x0
     - 101x1
     - 110x0
     - 110x1
     - 1110x
     - 1111x
   * - Xc, Xc-1
     - 00
     - 00
     - 11
     - 11
     - 01
     - 10
     - 00
     - 00
     - 11
     - 11
     - 01
     - 10
   * - Yc, Yc-1
     - 00
     - 11
     - 00
     - 11
     - 00
     - 00
     - 01
     - 10
     - 01
     - 10
     - 11
     - 11

This is the constellation mapper of ITU-T G.993.2 (VDSL2): the b = 3 points
are its figure of labels for b = 3, and the table is its table of the top two
bits of X and Y. For odd b from 5, v1 is bit 1 of X and v0 bit 1 of Y, as for
even b, so the two bits that the trellis code sets choose the 2-D coset. For
example, b = 2 gives the four points (+-1, +-1), b = 5 gives a 32-point cross
within +-5, and b = 7 with v = 1101111 gives (-1, -9). Every value maps to its
own point. The largest coordinate magnitude for each b is:

.. list-table::
   :header-rows: 1

   * - b
     - 1, 2
     - 3, 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Largest abs(X), abs(Y)
     - 1
     - 3
     - 5
     - 7
     - 11
     - 15
     - 23
     - 31
     - 47
     - 63
     - 95
     - 127
     - 191


Throughput and latency
======================

A symbol lasts 250 us, which is 21,875 core_clk cycles. With ``pc_ready``
high, a symbol of four enabled lines of 8,192 tones takes 4 x 4,096 beats and
three gap cycles at two tones a cycle, 16,387 cycles (74.9% of the symbol)
from the first beat to the last. The gap after the last line falls after the
symbol's last beat, so it does not count, and it has left the pipeline long
before the next strobe. At four tones a cycle the symbol takes 8,195
cycles (37.5%) in the bench at that width (``make wide-bench``). Rev B drops the gaps and takes 16,384 cycles at the current
width.

When the first enabled line is staged, a strobe at the port in cycle 0 gives
that line's first beat at the port in cycle 8, which is the limit. The eight
register stages are:

.. list-table:: Strobe to first tone
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Register
     - Unit
   * - 1
     - Strobe input register
     - Sequencer
   * - 2
     - Registered ready to the table reader, first staged word pulled
     - Sequencer
   * - 3
     - Word buffer of the line, the word is issued
     - Sequencer
   * - 4
     - Issue register, with the bit counts of the pair
     - Sequencer
   * - 5
     - Recursion register: extraction, trellis step, position update
     - Bit extractor
   * - 6
     - First mapper stage
     - Mapper
   * - 7
     - Second mapper stage
     - Mapper
   * - 8
     - Output register, ``pc_valid`` high
     - Output

Stages 2 and 3 were added when placement showed single-cycle paths of 2 to
4 mm between the east column and the streets, which took the latency from 6
cycles to 8 and leaves no margin. This holds also when the strobe carries sync
flags, because the staged words carry the counts of both planes, and when
lines are skipped, because the ready flags are registers that the strobe
only reads in stage 1. The first line that runs is then the first line at
the port. Its window holds at least 29 bits, which the staging rule ensures.

The testbench prints three figures, one line each:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Meaning
   * - ``FIGURE symbol_cycles N``
     - Cycles from the first to the last output beat of one symbol of four
       lines, both counted, with ``pc_ready`` high. Limit 16,387.
   * - ``FIGURE tones_per_cycle N``
     - ``TONES_PER_CYCLE`` from ``txenc_pkg``. At least 2, and
       symbol_cycles times tones_per_cycle at most 32,780.
   * - ``FIGURE strobe_latency N``
     - The largest count over the run from the cycle of ``st_strobe`` to the
       cycle in which the first line's first beat is presented, over strobes
       that find that line staged. Limit 8.

The sustained workload is the testbench run that measures symbol_cycles and
gives the activity for power. It enables all four lines with 8,192 tones,
most of them at 15 bits, and interleaver depths of 1, 2, 4 and 16 that meet
the ring rule. It strobes three symbols 21,875 cycles apart, with a bit swap
on one line, holds ``pc_ready`` high, and uses a framer that interleaves the
four lines and honours each line's ready. At commit cafec4b, the RTL of the
routed layout, it gave symbol_cycles 16,387 and strobe_latency 8, and all
twelve testbench runs passed (runs/place_resetdist.rst).


Registers and software
======================

Software sees one register file on APB. ID identifies the block, CTRL
requests the line enables, STATUS collects sticky error flags, the lines
skipped at a strobe, the active planes and the BIST state, PEND holds a
pending-complete bit per line, TBL_ADDR and TBL_DATA load the tables, and
each line has three configuration registers for the Reed-Solomon code, the
interleaver and the tone count.
Addresses, fields, reset values and access rules are given in
the interface description.

A line is brought up by writing its configuration and its order while it is
disabled, writing its counts into the pending plane, setting its PEND_DONE
bit and enabling it. Its first symbol then carries its sync flag. A bit swap
loads the new counts into the pending plane, sets PEND_DONE, and the symbol
timer sends the sync flag with the next strobe. PEND_DONE is cleared when the
swap happens. In Rev A it is status only and the swap happens whatever its
value. STATUS bits [7:4] are reserved for the flag SYNC_EARLY of a metal-only
Rev B. They read 0 and ignore writes, and each is built from kept cells (see
Rev B provisions).

A line whose framer data has stopped is skipped at the strobe, as the
Sequencer section describes, and software sees it in LINE_SKIP. A bit swap
for a skipped line waits, so its PLANE bit does not change and its
PEND_DONE stays set until the line runs again. Software should therefore
write no counts of the line while its PEND_DONE is set, as for any swap.

Writes are posted, so a write that has completed on APB may still wait in
the crossing. A core reset drops such writes and returns the registers to
their reset values, so software writes the configuration again after one,
and any table words it wrote just before the reset. After an APB reset
every write that completed before it is still applied, in order, and
nothing needs to be written again.


Resets
======

The two resets, ``core_rst_n`` and ``apb_rst_n``, are asynchronous and active
low. Each passes a ``txenc_rst_sync`` in its own domain (``u_core_rst`` and
``u_apb_rst``), which asserts at once and releases two edges after the input
rises. A flip-flop takes on its reset pin only the reset of its own clock,
never the other one, and ``scan_mode`` holds every synchronized reset
released. A flip-flop that drives a macro pin or the enable of a macro's clock
gate takes the core reset only at clock edges, or has no reset, so that a
core reset never changes a macro input inside its setup window and the macro
contents are kept. ``make check-resets`` holds the synthesized netlist to both
rules.

The synchronized core reset does not fan out across the die. Each unit takes
its reset from a local synchronizer of the same depth (``u_rst_in`` to
``u_rst_out`` in ``txenc``), so each reset net spans one unit. A single reset
net had been strung into about 60 buffers across the die and missed its
recovery checks by 0.49 ns (runs/place_resetdist.rst). Every unit is still
released in the same cycle, two cycles later than the first synchronizer
alone would release it.

Both flops of each first synchronizer take a raw reset input on their
asynchronous reset pins, and they are in the scan chains. In shift mode both
reset inputs must therefore be held high, or those flops hold their chains
at 0. The local synchronizers take the synchronized reset, which
``scan_mode`` holds released.

APB crossing
------------

The APB crossing (``txenc_apb_fifo``) has a half in each domain, and each
half samples state of the other half: the FIFO pointers, the held FIFO
words, and the read request and answer with their held address and data.
If a reset cleared one half on its reset pins, a pointer could change
between the other half's clock edges, one bit at a time as the reset
reaches each flop, and the other half could take an old FIFO word as a new
write. No flop that the other half samples is therefore on a reset pin, and
none changes except at its own clock edges, by one Gray step or a clear
while the other half is closed.

The core reset reaches the crossing as a level, ``rst_n`` sampled by a
two-flop synchronizer in each domain (``u_core_run`` on core_clk and
``u_core_up`` on apb_clk). ``core_run`` falls two core_clk edges after the
reset asserts and rises in the cycle in which every unit is released. After a
core reset the core half runs this sequence, with ``hold`` and ``pending``
from the core half and ``held`` from the APB half, each a flop crossing
through a two-flop synchronizer:

#. While ``core_run`` is low, the core half is closed: it takes no FIFO
   word and answers no read. ``pending`` is high and ``hold`` low.
#. Once ``core_run`` is high and ``held`` is seen low, the core half raises
   ``hold``.
#. The APB half, seeing ``hold``, accepts no write or read. It clears its
   write pointer and read request on every edge, and raises ``held`` two
   edges after the first clear.
#. The core half, seeing ``held``, clears its read pointer and read answer
   in that edge, keeps ``hold`` for one more edge, and drops it.
#. The APB half, seeing ``hold`` low, drops ``held``.
#. The core half, seeing ``held`` low, opens and drops ``pending``.
#. The APB half opens once it sees ``pending`` low.

Both pointers are then 0, and neither changed while the other half could
use it. ``hold`` rises only while ``held`` is seen low and falls only once
it is seen high, and ``held`` follows ``hold``, so neither half acts on an
answer left from an earlier sequence, for instance one that a second core
reset cut short. ``pending`` keeps the APB half closed from the core reset
until the core half has opened.

Both clocks must run for the sequence to end. From the rise of
``core_rst_n`` the crossing opens after at most 15 core_clk cycles plus 14
apb_clk cycles, about 451 ns or 23 apb_clk cycles at the nominal clocks:
the release of every unit (5 core_clk cycles, the first synchronizer's
uncertain edge included), ``hold`` (1), its crossing (3 apb_clk), ``held``
(3), its crossing (3 core_clk), the clears (2), ``hold`` low crossing and
``held`` falling (4 apb_clk), ``held`` low crossing and the core half opening
(4 core_clk), ``pending`` crossing (3 apb_clk), and the push of a waiting
write (1 apb_clk). Each crossing is counted at three edges of the receiving
clock, two for the synchronizer and one for the phase and a late resolution.
In test=core_reset a write posted 6 apb_clk cycles after the rise completed
within 19 apb_clk cycles of the rise (20 with seed 2).

The APB reset does not touch the crossing. Only the APB answer registers
(``apb_pready``, ``apb_pslverr``, ``apb_prdata``), a waiting read, ``held``
with its counter and the flag that publishes a new FIFO word are on its
reset pins. Of these the core half samples only ``held``, a single bit,
whose fall at any time is safe in the sequence above. A word is written into
the FIFO in the edge that takes the write and becomes visible to the core
half one edge later, in the edge that completes the transfer, through a flag
that the APB reset clears at once. A write that has not completed when
``apb_rst_n`` falls, even one whose signals the requester's own reset
changed between edges, therefore never reaches the core, and every write
that completed before is applied in order. A read that is waiting when the
APB reset asserts is dropped. The core may still answer it, and the answer
is discarded, since reads have no side effects. A read completes only on an
answer whose toggle equals its request toggle, and no request starts while
the APB slave is held in reset, so that answer never completes a later read.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset alone
     - Returns to reset values
     - Kept
   * - core_rst_n
     - All core_clk state: registers, enables, plane selects, ring pointers,
       remainders, windows, trellis states, output buffer. The write FIFO and
       the read handshake are cleared by the sequence above, so the writes
       not yet applied are lost.
     - Macro contents. The APB answer registers.
   * - apb_rst_n
     - The APB answer registers and a waiting read. A write whose transfer
       has not completed is dropped.
     - Every core_clk register, the tables and the traffic, which go on
       unchanged. Every write that completed before the reset is applied.

What the ports do during each reset and in the cycles after it is given in
the interface description.


BIST
====

The BIST port runs in the functional mode on core_clk. ``txenc_bist``
registers every ``bist_*`` input once and fans the bus out to all twelve
macros. The BIST clock pin of each macro takes the same gated clock as its
A_CLK, and the clock gate opens for a functional access or a BIST access.

The macro allows no access in the cycle before or after A_BIST_EN changes.
All twelve macros therefore switch to their BIST pins together on entry, and
back together on exit, in four steps:

#. a blocking cycle, in which every functional access is stopped,
#. a quiet cycle with no access,
#. the switch of A_BIST_EN, in a cycle that is also quiet,
#. the BIST bus passes, and only the selected macro gets A_BIST_MEN.

Exit starts with the cycle after ``bist_en`` falls, which blocks the selected
macro too, and then takes the same quiet cycle, switch and quiet cycle before
the functional traffic may run again. An assertion in ``txenc_sram`` checks
the rule at every macro.

Entering BIST in mid-symbol abandons the symbol. The line enables (CTRL and
effective) are cleared on entry, and the sequencer, bit extractor, mapper and
output drop the beats in flight, so no beat follows until software has
enabled lines again and a new strobe has come. The macro contents are
undefined after BIST, so software reloads the order and both count planes of
every line. The plane selects are kept. The macro numbering and the cycle
timing are given in the interface description.


Clocks, modes and scan
======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Shift
     - Setup, hold uncertainty
   * - core_clk
     - southwest corner
     - 11.428 ns (87.5 MHz)
     - 40 ns
     - 0.35, 0.05 ns
   * - apb_clk
     - north edge
     - 20 ns (50 MHz)
     - 40 ns
     - 0.60, 0.05 ns

apb_clk is asynchronous to core_clk. APB writes cross in an 8-entry
Gray-pointer FIFO, and reads cross by a request and acknowledge handshake
with the data held stable. Each crossing path is bounded to one core_clk
period, so that pointer bits and held data stay within one capture window.

There are two modes, func and shift. In func ``scan_en`` and ``scan_mode``
are 0. In shift both are 1, every clock gate is transparent, the synchronized
resets are held released, and ``core_rst_n`` and ``apb_rst_n`` must be held
high (see Resets). Every flip-flop is a scan flip-flop. Full scan uses nine
chains, chains 0 to 7 on core_clk and chain 8 on apb_clk, so no chain changes
clock and none needs a lockup latch. They are stitched by location after a
first placement (``flow/scan_stitch.tcl``). The core_clk flops are cut into
eight vertical strips of equal count, and each chain runs north through the
west half of its strip and back south through the east half, so it starts and
ends near the scan pins on the south edge. A synchronizer's first stage is
followed in its chain by its second stage, so its output drives nothing else.
The spare flops are in the chains. ``scan_out`` is tied low in the RTL and
driven by the last flop of each chain in the layout.

Every macro clock is gated by its own ``txenc_cg``, enabled by a functional
access or by BIST.

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners (1.32 V), with 5% on-chip variation on cells and nets, early and
late. Every port has an sg13g2_buf_4 driver and a 10 fF load.


Floorplan
=========

The layout described here is the routed layout of commit cafec4b
(runs/route_first.rst), built by the scripts in ``flow/``. Positions are
those that the scripts derive from the core and the macro size.

Die and core
------------

The die was sized from the first synthesis of the complete RTL, at a starting
utilization of 53% and an aspect of 4:3 (runs/place_capture.rst).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - One macro, 784.48 x 626.7 um
     - 0.4916 mm2
   * - Twelve macros
     - 5.90 mm2
   * - Cells of the first synthesis (71,414 cells)
     - 1.09 mm2
   * - Macros and cells
     - 6.993 mm2
   * - Core at 53%
     - 13.19 mm2
   * - Core at 4:3, 8,738 sites by 832 rows
     - 4,194.24 x 3,144.96 um
   * - Inset of 32 sites and 4 rows on each side, for the pins
     - 15.36 um and 15.12 um
   * - Die
     - 4,224.96 x 3,175.2 um (13.42 mm2)

The plan's die of 4,080 x 3,060 um had assumed about 0.7 mm2 of cells after
repair and clock tree, and the first synthesis would have started it at 57%.
The die has not changed since. The routed layout holds 87,550 standard cells
(scan flops, repair and clock buffers and spare cells included) and the
macros in 7.329 mm2, a utilization of 56% (runs/route_first.rst).

Streets
-------

The macros form two east-west streets. The macro's pins lie on its bottom
edge, so a macro above a street stays in orientation R0 and its pins face
down into the street, and a macro below a street is mirrored (MX) so that its
pins face up. The street holds the logic that serves those pins.

.. list-table:: Macro rows as placed
   :header-rows: 1
   :widths: 16 18 36 12 18

   * - Row
     - Lower edge, y
     - Macros, west to east
     - Orientation
     - Pins face
   * - S1, below
     - 45.12 um
     - Order macros of lines 0 to 3
     - MX
     - up, into S1
   * - S1, above
     - 954.14 um
     - Count macros of lines 0 to 3
     - R0
     - down, into S1
   * - S2, below
     - 1,600.84 um
     - Interleaver banks 0 and 1
     - MX
     - up, into S2
   * - S2, above
     - 2,474.56 um
     - Interleaver banks 2 and 3
     - R0
     - down, into S2

The four macro columns start at x = 359.2, 1,303.7, 2,208.2 and 3,052.6 um,
so each line's order and count macros face each other across S1 with its
table reader and capture registers between them, and S2 lies over the two
west columns. ``flow/macros.tcl`` derives the positions from the core and the
macro size:

* Columns and channels. The channels between the columns carry the wires
  that run north and south, because the macros block Metal1 to Metal4. The
  first channel, between the two interleaver columns, is 160 um wide, since
  it also carries every wire between S1, S2 and the north pins. The second,
  at the east end of S2, carries S1's wires to the north-east and is 120 um
  wide. The third is 60 um wide. Columns and channels take 3,477.9 um of the
  core's width. Of the 716.3 um left, the west logic column takes 48%
  (343.8 um) for the framer input and the Reed-Solomon encoder, and the east
  column the rest (372.5 um) for the sequencer, bit extractor, trellis, mapper
  and output, next to the precoder pins.
* Rows. The four macro rows take 2,506.8 um of the height, with 30 um below
  S1 and 20 um (twice the halo) between S1's upper row and S2's lower row,
  whose back edges face each other. Of the 588.2 um left, S1 takes 48%
  (282.3 um, y = 671.8 to 954.1 um) because it holds eight capture strips and
  the four table readers, S2 takes 42% (247.0 um, y = 2,227.5 to 2,474.6 um),
  and 10% (58.8 um) lies under the north pins.

The first floorplan had three channels of 60 um, S1 at 55% and S2 at 35% of
the free height, and the west column at 40% of the free width. Global routing
after the clock tree overflowed by 29,712 tracks, 20,282 of them on Metal2,
almost all in the channel between the interleaver columns. That channel held
about 150 vertical tracks after the layer adjustments and was asked for about
twice that. We widened it and then followed the overflow as it moved, one
change a run (runs/grt_channels.rst):

.. list-table:: Global-route overflow, runs/grt_channels.rst
   :header-rows: 1
   :widths: 8 68 24

   * - Run
     - Change
     - Overflow, tracks
   * - 1
     - Three 60 um channels, S1 55%, S2 35%, west column 40%
     - 29,712
   * - 2
     - First channel 160 um. The overflow moved to S2 beside that channel
       and to the second channel.
     - 13,863
   * - 3
     - Second channel 120 um, S1 50%, S2 42%, north strip 8%. The APB
       crossing along the north strip and the west column where it meets S1
       overflowed.
     - 6,411
   * - 4
     - S1 48%, north strip 10%, west column 48%
     - 5,766
   * - 5
     - Adjustments by region in the north strip and west column, dropped
       (see Routing)
     - 9,605
   * - 6
     - Run 4 with more of Metal2 and Metal3 at global routing (see Routing)
     - 4,079

Runs 5 and 6 used a later netlist, of 67,939 cells. The overflow that was
left lay at the west end of the APB strip, where the APB FIFO's entry bits
left the strip for its read multiplexer, and in the west column beside the
upper interleaver banks. The multiplexer's gates now join the APB strip, so
only its outputs and selects leave it, and the strip's west end has no
overflow (runs/grt_apb_strip.rst). The west column beside bank 2 holds the
RS encoder's XOR network, which is what overflows now (see Routing).

Keep-outs and regions
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Item
     - Where
     - Rule
   * - Halo
     - 10 um around every macro, where the rows are cut
     - No cells
   * - Channel blockages
     - The three channels between macro columns, 140, 100 and 40 um wide
       between the halos, beside each macro of the columns
     - Hard, but for the second channel between the count macros, which is
       soft (buffers only) as the start of the corridor
   * - South edge
     - The rows between S1's lower macros and the core's south edge
     - Hard
   * - Capture strips
     - 30 um deep in front of each macro's pin edge, beyond the halo, as wide
       as the macro
     - Hold the wrapper's 64-bit capture register and read flag
       (``dout_q``, ``read_done``)
   * - North-east keep-out
     - East of the interleaver banks (x from 2,088 um) and north of the count
       macros (y from 1,581 um), up to the APB strip
     - Hard, but for the corridor
   * - Corridor
     - The west 120 um of the keep-out, along the banks' east edge, from S1
       up to the APB strip
     - Soft, buffers only
   * - APB strip
     - The top 150 um of the core east of the interleaver banks (x from
       2,088 um, y from 3,010 um)
     - Exclusive: apb_clk registers, the gates that feed only them, the APB
       FIFO's read multiplexer, the APB port buffers, and the gates and
       buffers that repair places there
   * - Rev B flag cells
     - S1 between the macro rows' halos, 150 um either side of the second
       channel's west edge (x = 2,088 um)
     - Inclusive: the four PEND_DONE registers and the twelve STATUS cells
       kept for Rev B (see Rev B provisions)

The capture strips keep the macro's read data, which arrives about 9.5 ns
after the clock at the slow corner with the derate, on a short net. The first
placement missed the period by 0.09 ns on that path, and with the strips the
path had 0.25 ns of slack (runs/place_capture.rst).

The blockages leave the logic a few open strips: the west and east columns,
the streets S1 and S2, the strip over the top banks, the APB strip and the
corridor. That keeps the cells that the spare cells must reach in about
3.3 mm2 of the core (see Rev B provisions). The north-east keep-out and the
APB strip also keep every core_clk register out of the north-east, so the
clock tree need not reach past the tone tables. The wires between S1 and the
APB strip cross the keep-out in the corridor, where their buffers stand.

An earlier floorplan had a soft keep-out, because a hard one over the whole
north-east had cost slack (WNS -1.87 ns, runs/place_northeast.rst): repair
buffers that the placer put there were moved far away by legalization.
With the corridor, three rules hold the cells near where the placer wants
them (runs/spares_regions.rst). The APB FIFO's read multiplexer joins the
strip, so that only its outputs and selects leave it. Before every
legalization, the gates and buffers that repair left in the APB strip join
its group (``flow/apb_strip.tcl``), since legalization would otherwise move
them out of the exclusive region, up to 1 mm to the corridor. And gates that
global placement leaves over the count macros east of the banks are moved to
S1 below them, where their pins are, before they are legalized.

Legalization can still put a register there: it lifts a register that global
placement left over a macro to the nearest free row. ``flow/keepout_registers.tcl``
therefore moves, before legalization, every core_clk register over S1's north
row in the east half to the south of that row, and every one over the east
half of an interleaver bank to the channel below the banks' east edge, since
the halo below the banks leaves no row there. The second rule came in when a
placement put two registers over bank 1 and legalization moved them into the
keep-out (runs/signoff_final.rst).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Side
     - Pins
     - Count
     - Where
   * - West
     - ``fr_*``
     - 40
     - Between S1 and S2, beside the count and lower bank macros (y from
       944 to 2,238 um)
   * - East
     - ``pc_*``
     - 143
     - From the south corner up to the top of the count macros (1,581 um)
   * - North
     - ``st_*``, ``bist_*``
     - 216
     - Over the interleaver street, x up to 2,088 um
   * - North
     - apb_clk, ``apb_p*``
     - 82
     - Over the APB strip, from x = 2,148 um to the east corner
   * - South
     - ``scan_*``, core_rst_n, apb_rst_n
     - 22
     - x = 40 to 1,056 um
   * - South-west corner
     - core_clk
     - 1
     - Metal2 at (25, 0) um, next to the chip's clock pad

That is 504 signal pins. ``flow/pins.tcl`` takes the street bounds from the
placed macros, so the ranges follow the macros. Pins on the east and west
edges are on Metal3 and those on the north and south edges on Metal2, at
least two tracks apart. The plan put apb_rst_n on the north edge. It stands
on the south edge with core_rst_n and the scan pins.

Power grid
----------

The grid as built (``flow/pdn.tcl``) is:

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Layer
     - Where
     - Shape
   * - Metal1
     - Every cell row
     - Rails 0.44 um wide
   * - TopMetal1
     - The whole core, north-south
     - Straps 5.0 um wide, a VDD and a VSS strap 20 um apart in every
       75.6 um, the first at 18.9 um. These straps are the block's supply
       pins.
   * - Metal5
     - Over each SRAM only, east-west
     - Straps 2.2 um wide every 30 um, across the macro's Metal4 supply
       stripes (VDD!, VDDARRAY!, VSS!), joined to the stripes and to
       TopMetal1
   * - Vias
     - Cell area
     - Via stacks from the Metal1 rails to the TopMetal1 straps, under each
       strap at every rail of its net, two cuts wide

VDDARRAY! joins VDD. There is no ring. The chip's grid lands on the TopMetal1
straps.

The plan had horizontal Metal5 straps across the whole core. The grid
generator could not build them. The straps were cut where a macro's own grid
took over, and it left stretches of Metal1 rail between the cut ends that it
could not join, and stopped with error PDN-0179 (runs/floorplan_grid.rst).
The cell area therefore has no Metal5, and its rails reach TopMetal1 through
the via stacks. This also leaves Metal5 to the signals between and over the
macros, the only layer on which wires can cross a macro.

The grid generator first made each via stack as wide as its strap, twelve
cuts with Metal2 to Metal5 pads 5 um wide. With a stack at every second rail
(7.56 um), the ten Metal2 and Metal4 tracks under each strap could not carry
a wire north or south, which took about 13% of the vertical tracks of the
whole core. A stack carries a few microamperes, so two cuts are ample, and
with two the global router's Metal2 capacity rose by 13% and the vertical
overflow all but vanished (runs/grt_via_stacks.rst). The floorplan still
builds the wide stacks, and the grid is built again with two-cut stacks just
before global routing (``flow/route_capacity.tcl``), which then checks that
both nets are connected. The placer's estimate of
the routes thus keeps the reserve it had in release 1.0, and the placement
stage gives release 1.0's placed DEF. Built narrow from the floorplan on,
the grid moved the RS encoder beside bank 0, where it overflowed again.

The static drop must be at most 3% of the supply on each rail, and all of it
belongs to this level because the block is flat. Sign-off's IR check, with
the chip's supply on the TopMetal1 straps, gives 0.136% on VDD (1.63 mV) and
0.116% on VSS on release 1.3's Rev A (runs/release_1_3.rst).

Clock tree
----------

core_clk enters at the south-west corner, next to the chip's clock input
pad. The insertion delay from that pin must be at most 3.0 ns and the skew at
most 0.6 ns, to match the other encoders. No core_clk register sits in the
north-east, so the farthest sinks are those of the east column.

The tree has two parts. ``flow/clock_trunk.tcl`` places a trunk of
sg13g2_buf_16 repeaters from the macro positions, so that it stays in the
west column and the streets and never has to cross a macro. The tree builder
then drives the sinks from the trunk's ten taps.

.. list-table:: Trunk nodes as placed
   :header-rows: 1
   :widths: 24 40 22 14

   * - Node
     - Place
     - Fed by
     - Tap
   * - root
     - (187, 35) um, west column
     - core_clk pin
     - none
   * - s1_0 to s1_4
     - Along S1 at y = 813 um, from x = 187 to 4,023 um, 959 um apart
     - root, then the node before
     - one each
   * - west_0
     - (187, 1,582) um, west column
     - s1_0
     - one
   * - s2_0, s2_1
     - (187, 2,351) and (1,224, 2,351) um, S2
     - west_0, then s2_0
     - one each
   * - north_0, north_1
     - (187, 3,135) and (1,224, 3,135) um, north edge
     - s2_0, then north_0
     - one each

Each node has a repeater on the trunk (``clock_repeater_<node>``), and each
node but the root also has a tap buffer beside it (``clock_tapbuf_<node>``)
that drives the tap net ``clock_tap_<node>``. The root has no tap, because
its sinks would be clocked far earlier than the rest. The north nodes serve
the BIST registers along the north edge, which sat 900 um from the S2 tap
when the tree had no north branch (runs/cts_trunk.rst). Every core_clk sink
(registers, clock gates and spare flops) is moved to its nearest tap. The
trunk nets carry a non-default rule of twice the width and spacing on Metal4
and Metal5, the router keeps them on those two layers, and the trunk's cells
and nets are not touched by repair.

Below the taps the tree builder works on the ten tap nets and on apb_clk
only, with clusters of at most 8 sinks for the library's fanout limit of 8
and a skew bound of 0.4 ns. It can still hang nine branches on a tap, and
then the two nearest clock buffers under that tap share a buffer of their
kind, before the taps are balanced (two taps of release 1.3,
runs/mended_layout.rst). apb_clk gets a tree of its own from its pin.
The plan placed that tree over the APB strip, but the tree builder puts no
cell into a region whose group the cell is not in. In release 1.0 its 555
buffers therefore stood in the corridor and the row above bank 3, up to
1.7 mm from the registers, with 2.0 to 2.16 ns of latency, and their nets
caused the global-routing overflow at the strip's west end. Since release
1.2 the region is taken away while the tree is built
(``flow/clock_trunk.tcl``) and put back at the next legalization, where the
tree's buffers in the strip join it (``flow/apb_strip.tcl``). The tree then
has 75 buffers, 64 of them in the strip, and 1.16 to 1.18 ns of latency
(runs/grt_hot_spots.rst). No core_clk tree cell lies in the strip
(runs/grt_via_stacks.rst).

The taps sit two to six repeaters deep in the trunk, and the tree builder
balances each tap's tree alone. Without correction the taps kept their
distances along the trunk, and the skew was 1.59 ns (run 1 of
runs/cts_trunk.rst). ``flow/cts_repair.tcl`` therefore balances the taps once
the tree is built. It puts one cell at a time in front of the tap buffer of
the earliest tap, an sg13g2_dlygate4sd1_1 while that tap is more than 0.5 ns
early and an sg13g2_buf_1 after that, until every tap's mean arrival lies
within 0.15 ns of the latest. The cells are named ``clock_delay_<node>`` and
their output nets ``clock_delayed_<node>``. In run 2 of runs/cts_trunk.rst
sixteen cells brought the tap means to 2.05 to 2.17 ns, with placement
parasitics.

Every cell and net of the tree has a name that no net or cell shares, since
a cell and a net of one name broke the netlist readers of sign-off. The
layout of runs/route_first.rst was built before the tap buffers and delay
nets were renamed, and the renaming does not change the tree.

Timing repair follows in the same step. The constraints are read again with
the tree marked as built, so the port budgets count from the propagated mean
clock arrival and repair sees the real latencies. Hold is repaired to a
margin of 0.15 ns at both corners, which the SRAM inputs need at the fast
corner: with 0.1 ns the first routed layout kept only 24 ps at sign-off.

.. list-table:: core_clk tree, slow corner, limits 3.0 ns and 0.6 ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measurement
     - Insertion delay
     - Skew
     - Run
   * - Sign-off's clocks check, own extraction, register clock pins. Clock
       slew 66 ps against 150 ps.
     - 2.014 ns, mean
     - 0.385 ns
     - runs/release_1_3.rst
   * - ``make check-clock``, sign-off's slow-corner parasitics with the 5%
       late derate, register and SRAM clock pins
     - 2.312 ns, latest
     - 0.471 ns
     - runs/release_1_3.rst
   * - ``scripts/clock_report.tcl`` after the tree, placement parasitics
     - 2.34 ns, latest
     - 0.35 ns
     - runs/cts_trunk.rst, run 2

Both routed measurements pass. They differ in what they count. The script
counts the twelve SRAM clock pins too, and the earliest of them (1.841 ns at
interleaver bank 3) sets its skew, while sign-off counts register clock pins
only; over the registers alone the script gives 0.404 ns. The script's
arrivals also carry the 5% late derate. We take sign-off's figures as
binding.

The plan's budget for the insertion delay, from the slow Liberty, is:

.. list-table:: Insertion delay, slow corner
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Plan
     - Measured
   * - Root, pin to first trunk buffer
     - 0.17 ns
     - not measured alone
   * - Trunk, repeaters about 1 mm apart, 0.24 ns/mm over 5 mm
     - 1.2 ns
     - not measured alone
   * - Tap and leaf levels at a fanout of at most 8, one a clock gate
     - 1.0 ns
     - not measured alone
   * - Total, against 3.0 ns
     - 2.4 ns
     - 1.93 ns mean, at most 2.26 ns latest (runs/route_first.rst)

As built, the trunk runs about 0.2 mm from the pin to the root, 0.8 mm north
to S1 and 3.8 mm along S1 to the east node, 4.8 mm in all, which the plan's
5 mm covers. The delay cells only delay early taps, so they do not add to the
latest arrival. The measured insertion delay lies 0.1 to 0.5 ns below the
plan's total, which leaves at least 0.7 ns to the limit. No run has measured
the parts on their own, so we cannot say which of them the plan
overestimated.

The macros are balanced with the registers and are not clocked early, since
the read path closes without it and early macro clocks would spend the skew
limit.

Routing
-------

Signals are routed on Metal2 to Metal5 over the cells' Metal1. TopMetal1
carries the grid, and TopMetal2 is left to the chip. The tracks of Metal1 to
Metal5 follow the cells' grid, 0.48 um apart in x and 0.42 um in y
(``flow/tracks.tcl``), so that pins lie on tracks.

Global routing counts only part of each layer's tracks, to leave room for pin
access and vias. The placer keeps the floorplan's adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5
(``flow/routing_layers.tcl``), so it spreads the cells as if the lower layers
were scarce. Global routing then takes adjustments of 0.55 on Metal2 and 0.35
on Metal3 (``flow/route_capacity.tcl``), because every wire between the
streets has to pass the few channels and strips between the macros.
Adjustments by region were tried and dropped, because the router applies a
region's adjustment on top of the layer's, and Metal2 lost 30,000 tracks (run
5 of runs/grt_channels.rst). The clock trunk is routed with its double-width
rule on Metal4 and Metal5, with short Metal2 and Metal3 pieces at the pins.

Global routing still leaves overflow. The RS encoder's parity update (an
XOR network of some 6,000 gates with few registers) runs its wires north and
south in the west column beside interleaver bank 2. The framer pins between
S1 and S2, a placement density of 0.55 and a routing target of 0.9 in the
placer took that area from 2,196 to 975 tracks, and holding the encoder
elsewhere made it far worse (runs/grt_west_column.rst). Release 1.2 opened
the APB strip to the apb_clk tree and gave the via stacks two cuts (Power
grid above), and the overflow of that layout fell from 465 to 135 tracks
(runs/grt_via_stacks.rst). The mended RTL of release 1.3, placed afresh,
leaves 424, 341 of them in S2's west half (runs/mended_layout.rst).
Placements of changed netlists gave from 76 to 10,680 tracks
(runs/grt_via_stacks.rst). Our rule is to start detailed routing only when
global routing has no overflow. We started it on the first layout as a
trial, to be stopped if its violations stopped falling. They fell at every
pass to none, and every layout since has routed clean, so the overflow
stands as a known weakness, listed in ``signoff/pending``.

Parasitics and the repair on the routed layout
----------------------------------------------

Sign-off extracts with the via resistances of the technology LEF (20 ohms
for Via1 to Via4) and times the slow corner with 12% more capacitance than
the rule file gives. The platform's estimate script sets the vias to 2 ohms,
and the flow's extraction took that value, so a long net read much faster in
the flow than at sign-off: the BIST read mux had +0.727 ns in the flow and
-0.254 ns at sign-off (runs/signoff_review.rst). ``flow/parasitics.tcl``
therefore puts the LEF's via values back for every stage. The repairs keep a
tenth of every slew and load limit in hand and do not use sg13g2_buf_1,
whose delay into a long wire moves most with the load.

After detailed routing, a repair step (settings in ``flow/back_end.mk``) repairs on extracted
parasitics, routes the changed nets and extracts again, keeping a round only
if it gains. It aims for 0.8 ns of setup slack, which covers the remaining
difference to sign-off's corner (up to 0.98 ns on the first layout), 0.1 ns
of hold and 90% of the slew and load limits. On release 1.2's layout it
added 656 repeaters in two rounds, and on release 1.3's layout sign-off's
slack and electrical checks pass.

.. list-table:: Routed layout of release 1.3's Rev A, runs/release_1_3.rst
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Global route
     - Final
   * - Overflow, router violations
     - 424 tracks
     - 0
   * - Signal wire length, Metal2 to Metal5
     - not reported
     - 9.59 m
   * - Setup WNS, slow corner, sign-off
     - --
     - +0.272 ns
   * - Hold WNS, fast corner, sign-off
     - --
     - +0.149 ns

The flow from synthesis to GDS takes about 8 minutes on 8 threads.


Timing budgets
==============

.. list-table:: Slow corner
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Budget
   * - Macro read to capture register
     - 9.05 ns access plus 5% derate, about 1.0 ns left with the macro clock
       balanced. Placed with ideal clocks, the data arrived at 9.53 ns, a
       slack of +0.25 ns with the capture strips (runs/place_capture.rst).
       Routed, these are the worst setup paths of the block, at +0.78 ns
       (runs/route_first.rst).
   * - Bit extraction, trellis step, position update
     - about 28 gate levels at two trellis steps, under 9 ns. One step at
       the current width.
   * - Handshakes between the streets and the east column
     - Every path starts and ends at a register (table ready, chunk grant
       and transit, line hint), because single-cycle paths of 2 to 4 mm had
       only 0.06 ns to spare
   * - Reed-Solomon remainder over four bytes
     - four chained constant multiply-adds, about 8.8 ns
   * - Framer, symbol timer and precoder ports
     - 6.5, 6.0 and 5.4 ns inside the block
   * - APB ports
     - 11.4 ns inside the block

The port figures are the period less the outside budget and the setup
uncertainty. Scan flops add about 0.18 ns to each path, and the derate and
uncertainty come off the period. Placed timing at the slow corner must be
within 5% of the period before the RTL is frozen.

The placement of commit cafec4b met the period at the slow corner with ideal
clocks, with no failing endpoint, and its tightest core_clk path was an SRAM
read at +0.26 ns (runs/place_resetdist.rst). The routed layout of the
current flow (commit 18660c1, with the repair on the routed layout) meets
every setup and hold check in sign-off's timing, with its own extraction and
one corner a session (runs/signoff_final.rst). These are its worst slacks:

.. list-table:: Worst slack by sign-off, routed layout, runs/signoff_final.rst
   :header-rows: 1

   * - Mode
     - Slow, 1.08 V
     - Typical
     - Fast, 1.32 V
   * - func setup
     - +0.699 ns
     - +3.075 ns
     - +3.963 ns
   * - func hold
     - +0.445 ns
     - +0.262 ns
     - +0.153 ns
   * - shift setup
     - +15.802 ns
     - +17.361 ns
     - +18.249 ns
   * - shift hold
     - +0.445 ns
     - +0.262 ns
     - +0.153 ns

The first layout of the review fixes missed one setup path by 0.254 ns and
four slew and load limits at sign-off while the flow showed +0.727 ns; the
causes and the repair are under Routing (runs/signoff_review.rst).


Rev B provisions
================

Rev B keeps Cont and every layer below it identical to Rev A. No cell is
added or moved, and each change uses spare cells only, 30 gates at most.
Its SYNC_EARLY change joins each line's PEND_DONE register and kept STATUS
cells to the sequencer's plane flip in S1 with unbuffered spare gates, so
those cells are held in S1 at the second channel, between the register file
and the sequencer (Keep-outs and regions).

About 2% of the cell area is to be spare cells, inside the utilization, so
that every cell lies within 100 um of a spare scan flop and of every spare
gate type. The logic is kept to the open strips (see Keep-outs and regions),
and the spare clusters are drawn along those strips only.

``flow/spares.tcl`` places the clusters after the first placement and before
the chains are stitched, and fixes them before the design is placed again.
A strip of width W gets k lines of clusters along its length, with points s
apart on every line, so that each line covers a band W/k wide:

.. math:: s = 2 \sqrt{r^2 - (W/2k)^2}

with r = 92 um, which leaves 8 um for the other cells of a cluster and for a
cell's centre beside its row. k is the count of lines that needs the fewest
clusters a micron of strip, and the points of a line are spread evenly over
its length, a little closer than s. The strips and their lines (from the
placement log):

.. list-table:: Spare lines by strip
   :header-rows: 1
   :widths: 34 14 10 14 14

   * - Strip
     - W (um)
     - k
     - Spacing (um)
     - Clusters
   * - West column
     - 334
     - 3
     - 143
     - 66
   * - East column
     - 362
     - 3
     - 130
     - 36
   * - S1
     - 262
     - 2
     - 125
     - 56
   * - S2
     - 227
     - 2
     - 134
     - 26
   * - Over the top banks
     - 49
     - 1
     - 174
     - 10
   * - APB strip
     - 150
     - 1
     - 106
     - 20
   * - Corridor, from S1 to the APB strip
     - 120
     - 1
     - 138
     - 15

A point that falls on a blocked row moves to the nearest rows that hold the
cluster, within 60 um. A sample point of the open rows (every 10 um on every
fourth row) still more than 94 um from a cluster then gets a cluster of its
own, which we call a gap cluster. The strips leave none.

.. list-table:: One spare cluster, 119.7 um2
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Cells
   * - Above
     - two sg13g2_inv_1, sg13g2_xor2_1
   * - Middle
     - sg13g2_sdfrbpq_1, on the clock of its region and in a scan chain
   * - Below
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_tiehi

The kinds are those that the two Rev B changes take (inverters, NAND2, NOR2,
XOR2, AOI21 and the flop). A multiplexer is
built from a NAND2 and an AOI21 when one is needed, so the cluster has none.
Every input of the cluster is tied to its one tie-high cell: the gates'
inputs, the flop's data and its reset. A spare gate works from either
constant, and the flop needs its reset high to shift in its chain. A spare
inverter, whose input is on the tie, is a constant 0 where a change needs one
(Change 1). The spare flop is on apb_clk in the APB strip and in the
corridor north of the count macros (y above 1,581 um), where no core_clk
register may stand, and on core_clk everywhere else, the corridor's part
between the count macros included. The clock tree puts it on a leaf. The cells are named spare_X_Y_KIND after their point in whole microns,
so that a metal-only change finds the nearest cluster by name.

``scripts/check_spares.py`` measures the spares on the final DEF, and fails
on a cell beyond 100 um of a spare of some kind and on a share outside 1.5 to
2.5% of the cell area. The earlier floorplan spread the logic over most of
the core, the north-east keep-out included, and needed 480 clusters of
139.7 um2 on a lattice over every free row. Keeping the logic in the strips,
drawing the clusters along them and leaving the multiplexer and tie-low cell
out of each cluster were tried in turn (runs/spares_regions.rst):

.. list-table:: Spare cells by floorplan
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - runs/signoff_final.rst
     - runs/release_1_0.rst
     - Target
   * - Clusters
     - 480
     - 229
     -
   * - Spare area
     - 67,060 um2
     - 27,423 um2
     -
   * - Share of the cell area
     - 4.70%
     - 1.86% of 1,473,295 um2 (routed)
     - about 2%
   * - Farthest cell from a spare of some kind
     - 96.3 um
     - 92.2 um (routed)
     - 100 um

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Change
     - Rev B behaviour
     - Already in Rev A
   * - 1, no line gap
     - The line_gap term is removed from the stall equation and no gap beat
       is issued, so lines follow each other with no idle cycle.
     - line_gap is a flop that only the stall OR and the gap beat's issue
       read, and it is the only source of gap beats. Rev B ties its input
       low in metal, to the output of a spare inverter whose input is on its
       cluster's tie-high cell, which removes both. The output unit's gap handling then
       sees no gap beat and needs no change.
   * - 2, early sync flag
     - A per-line sticky flag SYNC_EARLY in STATUS[7:4], cleared by writing
       one, is set when a sync flag arrives while the line's PEND_DONE is 0,
       and that swap is withheld.
     - PEND_DONE per line, and for each reserved STATUS bit a tie cell on
       its own read-mux cell and its own write-one-to-clear decode.

Synthesis would fold a reserved bit that reads a constant into the read mux,
and drop a clear decode that nothing reads, so Rev A builds these cells by
hand in ``txenc_status_hook``, one instance a line
(``u_regs.gen_hook[l].u_hook``):

.. list-table:: Cells kept for Change 2, line l
   :header-rows: 1
   :widths: 12 22 66

   * - Cell
     - Kind
     - Connections in Rev A
   * - u_tie
     - sg13g2_tielo
     - Drives A2 of u_read and nothing else.
   * - u_read
     - sg13g2_a21o_1
     - A1 is the STATUS read select, decoded from the read address register,
       and B1 carries the other sources of read data bit 4 + l. X feeds the
       read data register, so the bit reads B1, which is 0 for STATUS.
   * - u_clear
     - sg13g2_nand2_1
     - The STATUS write strobe and write data bit 4 + l. Its output is
       unread until Rev B.

The instances carry the ``keep`` attribute for synthesis. In layout,
dead-logic removal took the four clear decodes, and tie repair gave each
read-mux cell a new tie cell and then merged the four into one, so
``flow/status_hooks.tcl`` puts the twelve cells and the four tie nets under
dont_touch before the floorplan starts. ``scripts/check_hooks.py`` (``make
check-hooks``) finds the cells by name in the placed DEF, in CI, and in the
final DEF under ``make signoff``. It checks that each tie drives only its
read-mux cell, that the select comes from the read address register alone and
the output reaches read data bit 4 + l, and that the clear decode takes the
address bits of the write word on one input and data bit 4 + l alone on the
other.

Change 2 is built per line from spare gates and the spare flop. flip is
the line's plane flip at a symbol start, the D input of
``u_seq.pend_clear[l]``. The RTL writes the plane and swap-mark updates
through flip and keeps it as a net (``(* keep *)``), so that synthesis does
not fold it into the logic that reads it. Repeaters that repair put on flip
carry it to the plane and swap-mark logic. The change cuts flip's tree where those branches
leave it and drives them with the allowed swap instead, so the long wire
stays Rev A's own. The gates fall in two groups: the swap gates near that
cut, and the flag gates and the flop near the kept STATUS cells (the register
file). Two mappings give the same function. The near mapping suits a line
whose cut lies close to the register file, since the xor2 that makes set
is a weak driver:

.. list-table:: Change 2, line l, near mapping
   :header-rows: 1
   :widths: 34 16 50

   * - Function
     - Spare cell
     - Inputs
   * - ~(flip & PEND_DONE)
     - nand2
     - flip, PEND_DONE[l]
   * - flip & PEND_DONE, the swap allowed
     - inv
     - The nand2. Drives, in place of flip, the top pin of every branch of
       flip's tree that leads only to the logic of plane[l] and the swap
       mark.
   * - set = flip & ~PEND_DONE
     - xor2
     - flip and the inv
   * - ~next
     - a21oi
     - A1 the flag, A2 u_clear's output, B1 set
   * - next = set | (flag & ~clear)
     - the second inv
     - ~next
   * - SYNC_EARLY[l]
     - the scan flop
     - D from the second inv, reset pin moved from the tie to a leaf of the
       register file's reset tree. Q moved onto A2 of u_read in place of
       u_tie.

Where the cut lies far from the register file, flip crosses the distance
inverted, driven by a spare inverter, and set is made beside the flag from
it and PEND_DONE. PEND_DONE comes from its own flop, which reaches both
groups:

.. list-table:: Change 2, line l, far mapping
   :header-rows: 1
   :widths: 34 16 50

   * - Function
     - Spare cell
     - Inputs
   * - ~(flip & PEND_DONE)
     - nand2, swap group
     - flip, PEND_DONE[l]
   * - flip & PEND_DONE, the swap allowed
     - inv, swap group
     - The nand2. Drives the cut branches, as above.
   * - ~flip
     - the second inv, swap group
     - flip. Drives the wire to the flag group.
   * - set = flip & ~PEND_DONE
     - nor2, flag group
     - ~flip, PEND_DONE[l]
   * - ~next
     - a21oi, flag group
     - A1 the flag, A2 u_clear's output, B1 set
   * - next = set | (flag & ~clear)
     - inv, flag group
     - ~next
   * - SYNC_EARLY[l]
     - the scan flop, flag group
     - As above.

The near mapping takes 5 gates and one flop a line, the far mapping 6 gates
and one flop, so four far lines take 24 gates and four flops (28 spare cells)
against the limit of 30. Change 1 takes one gate, the spare inverter that
ties the line_gap flop's input low. The read path and the clear decode take
only rewiring. A set and a clear in one cycle leave the flag set, as for the
other sticky bits, and PEND_DONE is still cleared at every sync flag, which
leaves a withheld line's 0 as it was. A sync flag that a skipped line holds
is judged when it is applied, at the strobe of the line's next transmitted
symbol, against PEND_DONE at that time, because the gates sit on flip.
Without the kept cells, the change would also need the four read-mux inputs
(about two gates each), a STATUS write decode (about four) and the four
clear decodes, about 36 gates.

``eco/revb_layout.tcl`` tries every pair of clusters, one near the cut and
one near the register file, with both mappings. A pair qualifies when every
new or lengthened net stays within what its driver can reach at the routed
slew limit. Of those it takes the pair with the shortest paths from flip to
the flag and to the swap loads, each net counted as a share of its driver's
reach, because flip comes late in the cycle. The near mapping wins a tie,
since it needs one gate less. The flag group may then sit between S1 and the
register file, in the corridor's core_clk clusters between the count macros,
where clear and the flag, which have slack to spare, take the longer wires.
On the final Rev A layout flip is driven by S1 for every line, about 1.5 mm
from the register file, and all four lines take the far mapping
(runs/revb_eco.rst). Where no pair qualifies, the script stops and names the
nets that would need repeaters. A spare inverter pair would repeat one, but
four far lines leave room for only one such pair.

Change 2's behaviour waits for the software team's approval, so Rev A ships
without it.


Rev B
=====

Rev B is the metal-only change of the Rev A layout that the section Rev B
provisions prepares. It drops the line gap (Change 1) and adds SYNC_EARLY
(Change 2). What the ports and registers show is given in the interface
description, section Rev B.

Rev A's RTL and testbench stay as they are, so that the build makes the Rev A
database exactly. The Rev B changes stand as patches in ``eco/``:
``eco/revb_rtl.patch`` for the RTL and ``eco/revb_tb.patch`` for the testbench
and the reference model. ``make revb-rtl`` copies ``rtl/`` and ``tb/`` to
``build/txenc/revb/``, applies the patches there and writes a design
description that names the copies (``eco/revb_design.py``). ``make
revb-synth`` synthesizes the patched RTL as Rev A's RTL is synthesized, which
gives the reference netlist of the Rev B equivalence check. To change a patch,
``make revb-edit`` makes a patched copy in ``build/txenc/revb_edit/``, and
after the edit ``make revb-patches`` writes both patches again from it.

``signoff/txenc_revb.toml`` signs Rev B off against the same locked limits as
Rev A. It adds Rev B's own targets, a symbol of at most 16,384 cycles and no
cell added, removed, resized or moved, and a frozen table that compares the
Rev B layout with Rev A's final DEF. The netlist and the logic differ by
design, and everything else that a metal-only change holds is kept: ports,
clock tree, placement, the layers below Metal1 with the fill, pins, pin order
and outline. Its other entries are copied from ``signoff/txenc.toml``.

Change 1 in the RTL
-------------------

The metal change ties the D input of the line_gap flop low. In the patched
``txenc_seq`` the register ``line_gap`` keeps its reset, and its next state is
0 in every branch, which is the same function. The stall term, the issue of a
gap beat and the gap handling of the bit extractor and the output unit stay
in the RTL, since the metal change leaves their cells, and they never see a
gap beat. Lines then follow each other with no idle cycle, so a symbol of
four lines of 8,192 tones takes 4 x 4,096 = 16,384 cycles at two tones a cycle
(8,192 at four). The strobe latency does not change.

Change 2 in the RTL
-------------------

The patched RTL has the function of the tables Change 2, line l, in Rev B
provisions. PEND_DONE reaches ``txenc_seq`` as the new input ``pend_done``,
and the flag is a register of its own in ``txenc_regs``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Function
     - Patched RTL
   * - flip & PEND_DONE, the swap allowed
     - ``swap_allowed`` in ``txenc_seq``, which updates ``plane`` and
       ``swap_mask`` in place of the flags applied. ``pend_clear`` still
       takes every applied flag.
   * - set = flip & ~PEND_DONE
     - ``sync_early_set``, an output of ``txenc_seq``
   * - next = set | (flag & clear_n)
     - ``sync_early[l]`` in ``txenc_regs``, reset by the register file's
       reset. A set wins over the clear.
   * - clear_n
     - the output of ``u_clear``, ``status_clear_n[l]``
   * - read
     - ``sync_early[l]`` on A2 of ``u_read``, through the new input ``flag``
       of ``txenc_status_hook``

The register is ``u_regs.sync_early[l]`` in the patched RTL and in its
synthesized netlist. In the layout it is the spare flop that Change 2 takes
for line l, under its spare name, so the equivalence check of Rev B maps the
one onto the other. ``u_seq.line_gap`` keeps its name. The patched
``txenc_status_hook`` no longer has ``u_tie``, since no cell reads it in Rev
B. The layout keeps that cell in its place, as no cell is removed.

Rev B testbench and model
-------------------------

The reference model follows either revision, chosen by the parameter
``REV_B`` in ``txenc_model``, which the patch sets to 1. In Rev B it keeps
PEND_DONE and SYNC_EARLY per line, withholds a swap whose flag finds
PEND_DONE at 0, and clears PEND_DONE at every applied flag. The testbench
checks SYNC_EARLY with every STATUS check and takes the line gap from the
revision. Because every sync flag needs PEND_DONE in Rev B, the task that
loads a count table also sets PEND_DONE after it, as software does, so the
runs taken over from Rev A keep their swaps. Two of them still apply a flag
without a new complete table, test=bit_tables when it returns to plane A and
test=core_reset in the first cycle after the reset, and there the model and
the STATUS checks follow the withheld swap.

In every run the bench checks each line switch: when a last beat is taken
and another line comes next in the same symbol, ``pc_valid`` must be high in
the next cycle. The runs cover ``pc_ready`` high, random, low at first and
last beats (test=gap_backpressure's second part) and low for one to four
cycles from every last beat (its first part).

The SYNC_EARLY cases are folded into the runs of their kind:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Rev B case
   * - test=registers
     - A flag with PEND_DONE at 0 sets SYNC_EARLY and keeps the plane. Writes
       of zero, and of ones to the other STATUS flags, leave it set, and a one
       clears only its own line. With PEND_DONE set the next flag swaps, and
       SYNC_EARLY stays until it is cleared. Then the two collision sweeps
       below, and in traffic a withheld swap followed by a swap with
       ``pc_swap`` once PEND_DONE is set.
   * - test=starved_line
     - A flag held by a skipped line is judged when it is applied: PEND_DONE
       set while the flag is held lets the swap happen, and with PEND_DONE
       still 0 the swap is withheld and SYNC_EARLY is set only then, not at
       the skip.
   * - test=core_reset
     - SYNC_EARLY of two lines set, then core_rst_n alone in a line's turn,
       and a STATUS read in the first apb_clk cycle after the reset ends. A
       read that is served shows SYNC_EARLY at 0, and so do later reads.
   * - test=apb_reset
     - SYNC_EARLY of two lines set, then apb_rst_n alone in a line's turn.
       A STATUS read in the first apb_clk cycle after the reset returns the
       flags, the symbol goes on, and the next flags swap once PEND_DONE is
       set.

The register file applies an APB write some core_clk cycles after its
transfer, and how many depends on the phase of the two clocks. To meet a
flag in a chosen cycle, the collision sweeps therefore hold core_clk low
while the write crosses, then let it run and strobe a chosen number of cycles
later, one cycle further in each try, with every line disabled so that the
strobe only applies the flag. The write then always reaches the register file
in the same cycle after the clock starts. A sweep with a PEND_DONE set finds
that cycle: exactly two tries must end with PEND_DONE at 0 and no swap, the
set in the flag's cycle and in the next one (where the flag's clear wins),
and the try after them is the first swap. A sweep with the SYNC_EARLY clear
then must find the flag set from the try whose clear falls in the flag's
cycle on. Three writes of zero to PEND go before the write of each try, so
that the strobe can also come ahead of it.

The figures of the Rev B bench, coverage and mutants, and the runs on bad
RTL, are in runs/revb_function.rst. The layout change, its timing, its
equivalence with the patched RTL and the checks of the Rev B layout are in
runs/revb_eco.rst.


RTL freeze
==========

The RTL is frozen at commit cafec4b, the last change to ``rtl/`` and to the
file list, made to distribute the core reset after placement. From this
commit on, an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason. The Rev B changes are made as an ECO
on the Rev A database, with the RTL change as a patch, not in ``rtl/``.

The frozen outline and size:

==============================  =============================================
Item                            Value
==============================  =============================================
die                             4224.96 x 3175.2 um (13.415 mm2)
core                            4194.24 x 3144.96 um (13.191 mm2), inset
                                15.36 um left and right and 15.12 um top and
                                bottom
derivation                      first synthesis of the complete RTL, 6.993 mm2
                                of macros and cells, at 53% and 4:3:
                                6.993 / 0.53 = 13.19 mm2, 8,738 sites by 832
                                rows
synthesized cells               67,974 (61,684 logic cells without buffers
                                and ties), runs/place_resetdist.rst
routed standard cells           87,550 without fill, 56% utilization of the
                                core with the macros, runs/route_first.rst
==============================  =============================================

The first synthesis had 71,414 cells; the area pass on the interleaver, the
mapper width of 2 and the registered crossings moved the count since, and the
outline was kept, so the core now starts at 52.8% from synthesis
(``make check-floorplan``).

After the freeze, findings 10 to 14 of the design review changed the RTL,
each in a commit that names its failing check (runs/review_cases.rst and
runs/ilv_rates.rst): the kept STATUS cells for Rev B, the unpadded
interleaver ring, the line gap carried to the port, the skipping of a line
that is not staged, and the sequenced reset of the APB crossing. The outline
was kept. Synthesis of the merged RTL (commit 5f2c4af) gives 64,531 cells
(58,542 logic cells), and the core starts at 52.5%.

The full-load case of test=interleaver then failed at D = 64 and at D = 39,
which changed the interleaver's bank order at D = 62 to 64 and doubled its
write queues and take store (runs/ilv_rates.rst). Synthesis gives 68,264
cells (62,153 logic cells). That RTL was placed and routed as release 1.0
(runs/release_1_0.rst).

After release 1.0, findings 24 and 31 to 38 of the design review changed the
RTL, each in a commit that names its failing check. Synthesis of that RTL
gives 68,804 cells (62,902 logic cells), the core starts at 53.0%, and Rev A
is placed and routed from it (runs/mended_layout.rst).
