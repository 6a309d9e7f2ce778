Interleaver: unpadded rings and bank order
==========================================

For D above 8 each ring was divided into regions of D bytes, each padded to
whole words, so a line held only D x NREG bytes: 9,216 at D = 9, 13,464 at
D = 33, against the 16 KB a line that the requirements give. A configuration
inside the ring rule for 16 KB but not for the padded ring never stages.

Test before the fix
-------------------

We added a last part to test=ring_full (also runnable alone as
test=ring_capacity). Line 0 runs alone with 8,192 tones at 11 bits, so
B = 90,112 - 4,096 - 4 = 86,012 bits and a symbol is 10,752 bytes. First
D = 24 and I = 127 run three symbols of 4,096 tones at about 15 bits, about
22,000 bytes in all, which carries the ring past region 680, the last one at
D = 24 (C = 3, NREG = 680). Then D = 9 and I = 64 must stage a symbol, which
needs 10,752 + 8 x 63 + 64 = 11,320 bytes in the ring by the ring rule. On the
RTL before the fix:

.. code-block:: text

   ring: D = 24, I = 127, strobe latency 8, 2048 cycles for 2048 beats
   ring: D = 24, I = 127, strobe latency 8, 2048 cycles for 2048 beats
   ring: D = 24, I = 127, strobe latency 8, 2048 cycles for 2048 beats
   ERROR at cycle 50196 (573641000): lines 0001 not staged after 8000 cycles: framer bytes 8740/10616 0/1 0/1 0/1
   BENCH FAIL

The region wrap at D = 24 was already handled: the group count G =
floor(512/C) = 170 wraps the ring at region 680, and all three symbols came
out as the model gives them. At D = 9 the framer stopped at 8,740 of the
10,616 data bytes that the symbol needs (8,740 x 252/236 = 9,333 ring bytes,
the padded capacity of 9,216 plus the bytes still in flight).

Bank mapping analysis
---------------------

An unpadded ring puts word w = floor(q/8) of ring byte q at address
floor(w/4) of its line's quarter of a bank. What is left to choose is the
bank. ``scripts/ilv_bank_map.py`` scores candidates that all keep each
aligned group of four words in four banks (w[1:0], or w[1:0] xor a skew from
higher bits of w). For every D from 1 to 64 and 15 block lengths it cuts the
stream into takes as the write generator does, places them at P = kI + jD,
and runs them through a model of the write merge (at most two words of a take
per bank a cycle, the rest in the next cycle) and four-entry queues that write
one word a cycle, without reads. "skew 2-bit (3,7)(2,3)" means bank bit 0
xor w3 xor w7 and bank bit 1 xor w2 xor w3. The two 2-bit skews came from an
earlier search over skews of up to two bits of w[7:2] on each bank bit (739
candidates), with a simpler model of long blocks. That search script was not
kept. ``python3 scripts/ilv_bank_map.py`` printed:

.. code-block:: text

   630 configurations, D = 1 to 64 and I in (2, 3, 4, 5, 7, 11, 31, 63, 64, 99, 127, 128, 200, 254, 255), 4 x 128 takes each

   mapping                   worst D  rate  mean   I<4  rd coll
   linear                         32  1.01  3.36  1.62    0.00%
   xor w[3:2]                     43  1.84  3.22  1.78   12.50%
   add all digits                 24  1.88  3.18  1.77    1.22%
   skew 2-bit (4,6)(3,6)          41  2.46  3.21  1.80    4.69%
   skew 2-bit (3,7)(2,3)          43  1.76  3.17  1.78    0.00%
   linear or 2-bit (3,7)(2,3)       64  2.85  3.67

   Skewed depths (skew 2-bit (3,7)(2,3) beats linear by more than 0.05 bytes a cycle):
   16 17 30 31 32 33 34 35 48 49 59 60 62 63 64

   Rule of the RTL, skewed at D in [16, 17, 30, 31, 32, 33, 34, 35, 48, 49, 59, 60, 61, 62, 63, 64]:
   worst D 64, rate 2.85, mean 3.67

   D16  2.02 3.35 3.35   D32  1.01 3.82 3.82   D48  2.02 3.70 3.70   D64  1.01 2.85 2.85

(The last line is picked from the script's table by depth, which gives the
plain, skewed and chosen rate at each D.)

No single order is good at every depth. The plain word order is best at most
of them, but puts a beat into one or two banks at D = 16, 32, 48, 64 and near
32. Every skew we scored loses elsewhere (its worst depth drops to 1.8 to 2.5
bytes a cycle). So each line takes the plain order, or the (3,7)(2,3) skew at
the depths listed, which the line's settings fix when it is enabled. This
skew keeps any two consecutive words in two banks, so reads can still take
two words a cycle. D = 61 is skewed too (3.42 against 3.38) so that the rule
reads as "59 to 64".

Fix
---

* ``txenc_ilv_cfg``: the region geometry is gone. A line has its step D (or 1
  when I or D is 1) and a skew flag from the depth.
* ``txenc_ilv_setup``: only P0 = (I - 1) D is computed, and the starting
  slack is 16,384 + I - 1 for every D.
* ``txenc_ilv_wgen``: byte positions P + kD with D up to 64, mod 16,384, and
  the bank with the skew.
* ``txenc_ilv_wmerge``: a take whose third word falls in one bank is queued
  up to that word, and the rest stays in the S2 register for the next cycle.
  The bytes are counted when they are queued.
* ``txenc_ilv_rsched``: read words in ring order with the same bank function.

Synthesis went from 67,974 cells (61,684 logic) to 64,672 (58,639 logic),
the difference being the region arithmetic.

Input rates
-----------

``test=ilv_rates`` (not in the bench list) enables line 0 alone with R = 0,
offers a beat every cycle from an empty ring, and counts the accepted bytes
over 1,000 cycles after 200 cycles of start. Only the packer reads, and it
stops once its chunk queue is full. Command, after building the testbench
with Verilator as the sign-off command does::

   bench +verilator+seed+1 +test=ilv_rates +period_ns=11.428

.. code-block:: text

   interleaver input D = 1, I = 2: 4.00 bytes a cycle
   interleaver input D = 1, I = 3: 4.00 bytes a cycle
   interleaver input D = 1, I = 253: 4.00 bytes a cycle
   interleaver input D = 5, I = 2: 2.00 bytes a cycle
   interleaver input D = 5, I = 3: 3.00 bytes a cycle
   interleaver input D = 5, I = 253: 4.00 bytes a cycle
   interleaver input D = 8, I = 3: 3.00 bytes a cycle
   interleaver input D = 8, I = 253: 3.97 bytes a cycle
   interleaver input D = 9, I = 2: 2.00 bytes a cycle
   interleaver input D = 9, I = 253: 3.98 bytes a cycle
   interleaver input D = 9, I = 185: 3.99 bytes a cycle
   interleaver input D = 16, I = 3: 3.00 bytes a cycle
   interleaver input D = 16, I = 253: 3.86 bytes a cycle
   interleaver input D = 16, I = 99: 3.82 bytes a cycle
   interleaver input D = 24, I = 253: 4.00 bytes a cycle
   interleaver input D = 24, I = 65: 3.86 bytes a cycle
   interleaver input D = 64, I = 3: 2.92 bytes a cycle
   interleaver input D = 64, I = 253: 2.77 bytes a cycle
   interleaver input D = 64, I = 23: 2.90 bytes a cycle
   BENCH PASS

I = 185, 99, 65 and 23 are the largest block lengths that the ring rule
allows at D = 9, 16, 24 and 64 at the full load of 8,192 tones at 15 bits.
At I = 2 and 3 the write generator splits beats that reach a third block,
which sets the rate there. The rate while a turn reads has not been measured,
and the same run was not made on the RTL before the fix.

After the fix
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - test=ring_full, D = 9 part
     - not staged, 8,740 of 10,616 bytes
     - staged, latency 8, 4,096 beats in 4,096 cycles
   * - Ring capacity at D = 9, 24, 33
     - 9,216, 16,320, 13,464 bytes
     - 16,384 bytes
   * - All twelve bench runs
     - pass (the D = 9 part was not yet in)
     - pass, symbol_cycles 16,387, strobe_latency 8
   * - Placement, slow corner, ideal clocks
     - WNS 0.00 ns, tightest path an SRAM read at +0.26 ns
       (runs/place_resetdist.rst)
     - WNS 0.00 ns, TNS 0.00 ns, tightest path an SRAM read at +0.57 ns.
       Interleaver logic paths: S2 to the ring slack +1.15 ns, the write
       position +1.21 ns.

Coverage over all twelve runs after the fix: lines 99.86% (1,441 of 1,443)
and branches 99.46% (554 of 557), both passing. The two lines not reached are
the abort of a line's setup when the line is disabled during it. The setup
is shorter now (no capacity or division steps), and we did not check whether
the runs reached the abort before the fix. The equivalence
checker proved the placed netlist equal to the RTL (``make lec``). Mutants
were not run.

The placement figures are the flow's own report after detailed placement
(utilization 55%, final overflow 0.094). The interleaver figures come from a
timing report on the placed database with the platform's wire RC, not from
sign-off.
