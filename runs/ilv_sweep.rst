Interleaver: full load over every legal setting
===============================================

The specification's throughput target has four lines of 8,192 tones at 15
bits staged at every strobe, for every block length I and depth D that the
interleaver accepts. Full load has been probed at 17 settings so far
(runs/ilv_rates.rst, runs/ilv_review.rst). This record sweeps every legal
setting in the RTL. Its figures are those of the run on commit ddd0702, made
again after the margin of ``ring_ok`` went from 64 to 128 bytes and the read
scheduler began to read a straddling ring word up to its chunk's end
(runs/stall_ring.rst). The first run, on the RTL before those changes, is
summed up at the end.

Settings
--------

A setting is legal at full load when I is 1 to 255, D is 1 to 64, the two
are coprime and the ring rule holds with S = 14,848 bytes:

    (D - 1)(I - 1) + 128 + 14,848 <= 16,384

That gives 3,143 settings, between 7 block lengths at D = 60 and 255 at
D = 1 (3,239 with the margin of 64 bytes). Each runs the load of test=full_load, with N = 252, R = 16,
``pc_ready`` high, every line configured alike and enabled in one write, a
framer that offers a beat of the next ready line in every cycle, and three
symbols with strobes 2 and 3 one symbol period after the one before. A
setting passes when every line has had the framer bytes of its whole next
turn by strobes 2 and 3, no strobe is late, each symbol takes
16,387 cycles with a strobe latency of at most 8, STATUS is clean, and every
output beat matched the reference model.

How it runs
-----------

``make ilv-sweep`` runs ``scripts/ilv_sweep.py``. The simulator builds the
testbench once (about a second), and each run loads the tables and then
works through a list of 20 settings, six runs at once
(``ILV_SWEEP_THREADS``). test=full_load takes the list as ``+settings=FILE``,
one "D I" pair a line, and goes through run_full_load's loop as it does for
its own five settings, with one more line per setting::

   full load D = 49, I = 3: done, 49152 beats matched the model, 0 misses

Without ``+settings`` the run is unchanged. test=interleaver and the
``+depth``/``+block`` probe printed the same lines, line for line, before and
after the change, and sign-off's bench check passed all twelve runs
(rtl_simulation_s 15.9 and 16.1 s in two runs, of 40 s).

The script reads every line of every run. A setting fails when it misses a
strobe or its run ends before the setting's last line. In that case the
settings left in the list are run again in a new run. A run that times out,
crashes, leaves a line unparsed or gives no verdict fails the check too. The
results go to ``build/txenc/ilv_sweep/summary.csv``, one row a setting with
both margins, the bytes short, the symbol length, the latency and the
lowest ring rate of the three turns.

Run time
--------

One run of three settings took 13 s on one thread, 2.9 s for the table
load and 3.4 s a setting. Six runs of five and six settings at once took
23 s. From these we estimated about 30 minutes for the whole sweep. The
run on commit ddd0702 (``make ilv-sweep ILV_SWEEP_THREADS=6``) took 26.6
minutes in 158 runs; the first run had taken 38.6 minutes (2,315 s) in 162
runs, with other jobs keeping the machine's load average near 10.

Results
-------

.. code-block:: text

   ilv-sweep: 3143 settings in 26.6 min at 6 runs at once: 31 miss, 3112 pass

3,112 settings were staged at every strobe. In all of them every symbol
took 16,387 cycles with a strobe latency of 8, and in all 3,143 the 49,152
beats of a setting matched the model.

The 31 misses are I = 2 at every odd D from 3 to 63, the known limit of
the write generator. A beat that reaches a third block is taken over two
cycles, so the interleaver takes 2.00 bytes a cycle against the 2.72 of full
load (runs/ilv_rates.rst). A line was short by up to 8,056 framer bytes at
strobe 2 and 11,716 at strobe 3, and the turns that waited for bytes
stretched symbols to 24,939 to 25,043 cycles. D = 1 with I = 2 is staged,
since a plain byte order never splits a beat. No setting other than I = 2
missed, so no RTL change follows.

Smallest margins, in cycles from the last line's last byte to the strobe:

=====  =====  ========  ========  ===================
D      I      Strobe 2  Strobe 3  Lowest ring bytes
                                  a cycle in a turn
=====  =====  ========  ========  ===================
49     3      266       1,838     2.90
16     3      736       2,540     2.97
29     3      738       2,561     2.97
28     3      756       2,557     2.97
17     3      769       2,560     2.98
37     3      796       2,550     2.97
38     3      797       2,548     2.97
35     3      839       2,471     2.99
5      3      896       2,572     3.00
7      3      898       2,569     3.00
2      3      900       2,572     3.00
31     3      902       2,558     3.00
8      3      903       2,565     3.00
4      3      904       2,568     3.00
10     3      904       2,567     3.00
11     3      904       2,567     3.00
59     3      905       2,531     2.99
34     3      906       2,530     3.00
13     3      907       2,566     3.00
14     3      916       2,564     3.00
=====  =====  ========  ========  ===================

I = 3 holds the 42 smallest margins at D from 2 up (266 to 1,017 cycles).
There a beat that reaches a third block also takes two cycles, so the take
rate is at most 3.00 bytes a cycle. With the first run's RTL, a probe of
D = 5 and D = 49 at I = 3 (a module bound into ``txenc_ilv`` for the run, not
kept) counted exactly 3.00
bytes a cycle at D = 5, with S2 never held. At D = 49, a skewed depth, S2
waited for queue room or a store slot in 1 to 5% of the cycles before the
first strobe and in up to 10% during the turns, which gave 2.67 to 2.96
bytes a cycle. Note that 266 cycles is under the 300 cycles after a line's
last byte that the specification's staging rule sets for measuring the
latency. The testbench requires every line's bytes by the strobe and the
bytes of each line's first beat 200 cycles before it, and the latency was 8
at every strobe of the sweep.

From I = 4 up, these are the six smallest margins, then the other settings
of the first run's six smallest:

=====  =====  ========  ========
D      I      Strobe 2  Strobe 3
=====  =====  ========  ========
53     11     1,890     2,980
43     11     1,946     1,982
35     12     2,107     2,957
11     21     2,260     3,760
35     36     2,390     2,319
19     13     2,411     4,256
21     11     3,045     2,500
43     21     2,606     3,759
61     6      2,538     3,633
35     34     2,620     2,628
=====  =====  ========  ========

At I = 1 every depth kept at least 5,894 cycles.

Run on the RTL with dry-line reads
----------------------------------

The read scheduler now reads the written bytes of a line's head word on
their own once the line has had no read for seven cycles, and the packer
offers a dry line's partial chunk (specification, Banks, writes and reads).
``make ilv-sweep ILV_SWEEP_THREADS=4`` ran again on commit 1537c7d's RTL
with the testbench of that commit, in the working copy, beside two sign-off
runs:

.. code-block:: text

   ilv-sweep: 3143 settings in 40.0 min at 4 runs at once: 31 miss, 3112 pass

The same 31 settings at I = 2 missed, and every other setting was staged at
every strobe, with 16,387-cycle symbols, a strobe latency of 8 and all
49,152 beats matching the model. The summary of the earlier run was not
kept, so only the settings that this record gives for both runs compare:

=====  =====  ==================  ==================
D      I      Smallest margin     Smallest margin
              before (ddd0702)    on 1537c7d
=====  =====  ==================  ==================
49     3      266                 242
37     3      796                 768
43     11     1,946               1,406
53     11     1,890               1,865
35     12     2,107               2,191
=====  =====  ==================  ==================

The smallest margin from I = 4 up is now 1,406 cycles at D = 43, I = 11.
We take the loss there to be the dry-line reads of a line that has caught
up with its writes, each of which takes a bank cycle for fewer than 8 bytes,
but this was not traced. At I = 1 every depth kept at least 5,894 cycles, as
before.

A margin can move by a few cycles with the setting's place in a run. In the
first run, of the 32 settings at D = 60 and 61, run again in lists of five or
six, two changed by 5 and 8 cycles, and the probes run alone gave the
sweep's figures at D = 43, I = 11 and D = 49, I = 3. In the new run
test=interleaver gave the sweep's figures at all five of its settings.

Run on release 1.4's RTL
------------------------

Release 1.4's read scheduler waits IDLE_CYCLES = 15 cycles with no framer
byte, not seven, before it finds a line dry, and also needs the head word
open (specification, Ring rule). ``make ilv-sweep ILV_SWEEP_THREADS=4`` ran
on the RTL and testbench of commit cba1e47 (release 1.4's RTL) in the
working copy, beside two extra-rule DRC runs and, for its last half, two
release runs:

.. code-block:: text

   ilv-sweep: 3143 settings in 41.8 min at 4 runs at once: 31 miss, 3112 pass

The same 31 settings at I = 2 missed. Every other setting was staged at
every strobe, with 16,387-cycle symbols, a strobe latency of 8 and all
49,152 beats matching the model. Its summary is kept as
``runs/ilv_sweep_release_1_4.csv``.

=====  =====  ==================  ==================  ==================
D      I      Smallest margin     Smallest margin     Smallest margin
              before (ddd0702)    on 1537c7d          on cba1e47
=====  =====  ==================  ==================  ==================
49     3      266                 242                 266
37     3      796                 768                 796
43     11     1,946               1,406               1,946
53     11     1,890               1,865               1,890
35     12     2,107               2,191               2,146
=====  =====  ==================  ==================  ==================

From I = 4 up the smallest margin is 1,890 cycles at D = 53, I = 11, then
1,946 at D = 43, I = 11 and 2,146 at D = 35, I = 12; at I = 3 the margins run
from 266 to 5,898 cycles and at I = 1 from 5,895. The margins lost on
1537c7d came back, which fits the dry-line reads of that RTL, since a line
that catches up with its writes at full load now waits 15 cycles and needs
an open head word before it reads part of a word. That was not traced.

On release 1.5's RTL, whose bit extractor joins short chunks (design
review, finding 40), ``make ilv-sweep ILV_SWEEP_THREADS=3`` ran on commit
2e887ae's RTL and testbench in the working copy, beside a sign-off run, a
release run and two extra-rule DRC runs:

.. code-block:: text

   ilv-sweep: 3143 settings in 53.5 min at 3 runs at once: 31 miss, 3112 pass

The same 31 settings at I = 2 missed, and every other setting was staged at
every strobe with 16,387-cycle symbols, a strobe latency of 8 and all 49,152
beats matching the model. The five smallest margins above are unchanged
(266, 796, 1,946, 1,890 and 2,146 cycles), and three settings moved by 1 to
61 cycles: D = 15, I = 13 from 3,724 to 3,663, D = 17, I = 11 from 3,231 to
3,230 and D = 35, I = 13 from 3,628 to 3,618. A line at full load is fed
so often that we did not expect the join to act; the three moves were not
traced. The summary is kept as
``runs/ilv_sweep_release_1_5.csv``.

The first run, recorded with commit b79855b on the RTL of that time (release
1.0's, before the chunk-grant fix) with the margin of 64 bytes, swept
3,239 settings: 31 missed (I = 2, short by up to 8,004 and 11,664 framer
bytes, symbols up to 24,937 cycles) and 3,208 passed. Its smallest margins
were 151 cycles at D = 49, I = 3 (151 to 952 at I = 3) and, from I = 4 up,
912 at D = 43, I = 11, then 1,235 at D = 21, I = 11 and 1,512 at D = 53,
I = 11. At those settings the new run's margins are larger. We did not
trace which change moved them. No setting other than I = 2 missed in either
run.

Bad inputs
----------

``make ilv-sweep-cases`` applies ``tests/cases/ilv_queue4_bad.patch`` (four
write-queue entries and four take-store slots) to a copy of ``rtl/`` and
sweeps D = 37, 39 and 43 with I = 5, 7 and 11. On commit ddd0702's RTL the
sweep failed, and the target passed:

.. code-block:: text

   ilv-sweep: miss: D = 37, I = 5: a line short by up to 3881 framer bytes at strobe 2 and 4229 at strobe 3, symbols up to 16387 cycles, strobes up to 0 cycles late
   ilv-sweep: FAIL: 1 of 9 settings not staged at every strobe or not finished, 0 run problems
   ilv-sweep-cases: PASS: the sweep failed on the bad interleaver

The target used to sweep D = 39 and 43 only and to expect the miss at
D = 39, I = 7, where line 3 was short by 1,131 bytes at strobe 2 in the
first run, as in the full-load run before the queues were deepened
(runs/ilv_rates.rst). On the new RTL the bad copy passed all six of those
settings (D = 39, I = 7 by 349 cycles and D = 43, I = 11 by 28), so the
target failed: the sweep passed on the bad interleaver. A sweep of the bad
copy over D from 27 to 64 and I from 4 to 13 (237 settings) found 19
misses, among them D = 37, I = 5, short by 3,881 bytes, a setting that
test=interleaver also runs. The target now includes D = 37 and expects that
miss.

The path for a run that ends early was tried by hand on a copy of ``rtl/``
with Rev B's RTL patch, which drops the idle cycle between lines that the
Rev A testbench checks. Each setting ended at its first line switch with the
bench's error, the script ran the rest of its list again in new runs, and it
failed with all six settings in error. A time-out was forced by hand with
a limit of 4 s on one setting. The run was stopped after its first symbol,
the setting failed with the lines it had printed, and so did the check. An
unparsed line was tried on the parser alone, not in a run.

Where the review's model and the RTL part at D = 37, I = 5
----------------------------------------------------------

The review of the full-load change had a cycle model of the write merge and
the queues, fed one beat a cycle in strict rotation over the four lines. It
put the four lines at the same byte in the same cycle ("in step") and gave
2.54 bytes a cycle at D = 37, I = 5, while the testbench staged that load
with 3,157 cycles to spare (3,245 on the new RTL). The model is not in this
repository, and we ran it again below. We bound a probe into ``txenc_ilv`` for one run of that
setting:

.. code-block:: text

   PROBE line 0 running at cycle 71853
   PROBE line 1 running at cycle 71860
   PROBE line 2 running at cycle 71867
   PROBE line 3 running at cycle 71874
   PROBE first 80 take lines 01010120120123012301230123012301230123...
   PROBE window 1: 3.40 bytes a cycle, S2 held 150, ... line bytes 1688 0 -12 -20

The write path is the one the model has, with two words a bank from one
take, queue room counted without the same cycle's pop, and a store slot
that must be free. The model leaves out reads and the RS encoder, but
before the first strobe the probe found reads holding a bank in only 42
bank-cycles, all in the first 1,000 cycles, and after those the RS encoder
offered a beat in every cycle.

The difference is the start. ``txenc_ilv_setup`` computes each line's P0 in
turn on its one multiplier, so the lines start running 7 cycles apart, and
the framer feeds only running lines. Line 2 then runs two beats and line 3
four beats behind lines 0 and 1, and they keep that distance, because the
rotation gives every line one beat a round. The lines are never in step.
Given the RTL's offsets (16, 16, 8 and 0 bytes), the review's model gives
3.41 bytes a cycle, where the probe counted 3.38 to 3.42 in every window of
1,000 cycles before the first strobe. After the first strobe each ring frees
at its own turn, and the lines drift thousands of bytes apart (line 0 was
8,756 bytes ahead of the others 3,000 cycles later).

So the 2.54 bytes a cycle stand for four lines exactly in step, which this
block reaches only with a framer that holds back the first lines' beats
until all four run. That would slow only the first fill, which has no
deadline, since the first strobe waits for staging. Whether the lines can
fall back in step in later symbols was not checked.

Not run
-------

- Only the load above: four lines configured alike, enabled together, N = 252
  and R = 16, the bench's framer order, ``pc_ready`` high and seed 1. Mixed
  settings across the lines, other framer orders and other code rates were
  not swept.
- Three symbols a setting, so margins at strobes 2 and 3 only.
- The RTL only, no netlist.
- The sweep is not in CI or ``make signoff``, and it fails while I = 2 stays
  an open limit.
