Mutants: survivors and the tests that answered them
===================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 85% and 70% caught. Each survivor was answered with a
better test in the bench, or shown to change no output.

==========  ========================================  ======================================
Run         Score (all / control)                     Survivors
==========  ========================================  ======================================
a59c130     25 of 30 / 19 of 20 (failed the 85% bar)  11, 14, 28, 29, 31, 102
f8c618a     26 of 30 / 19 of 20                       12, 28, 29, 101
56060a9     28 of 30 / 19 of 20                       28, 29, 101
cd898c8     27 of 30 / 19 of 20                       10, 28, 29, 102
e9f5b59     27 of 30 / 20 of 20                       10, 28, 29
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
  compare with the bit cleared never differed. No formal tool was run on it.

- 28, ``store_wr[1]`` inverted in ``txenc_ilv_wmerge``: the old argument
  holds. Every reader of the store pointer, its own increment included, sees
  the inverted bit, so the slots are used in the order 2, 1, 0, 3 instead of
  0, 1, 2, 3. That is a fixed renaming of the four slots. The store write,
  the busy check against the queues' held slots, the slot that each queue
  entry names and the bank write's lane and byte select all take the renamed
  slot, so every bank write is unchanged. This was argued from the RTL, not
  checked by a formal tool.

- 29, ``cnt_req`` of line 1's table reader never reset: the old argument
  holds. In reset the flop takes its input at each clock edge, and that input
  is 0, because every request term needs the line enabled or a table write,
  and the register file holds both off in reset. It can differ only from the
  reset's fall to the first clock edge, or from power-up to the first edge,
  and then it makes one read of count macro address 0 (the
  address and write enable are reset). The wrapper's capture register and
  its read flag are held in reset, and after the release they take macro
  data only after a new read, so no output sees that read.
