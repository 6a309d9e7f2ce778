Interleaver: the review of the full-load change
===============================================

The full-load change (runs/ilv_rates.rst) had a review of its own, whose
findings 20 to 23 stand in doc/design_review.rst. The reviewer's cycle model
of the write path put some settings below the specification's figures. This
record gives the RTL runs that checked them, all on the RTL of the release
(synthesis unchanged, 68,264 cells).

Probes
------

Each probe ran the testbench built by sign-off's bench check, as
``bench +verilator+seed+1 +test=full_load +depth=D +block=I
+period_ns=11.428``: four lines of 8,192 tones at 15 bits, configured alike
and enabled in one write, three symbols with strobes one symbol period
apart. Margin is the time from the last line's last framer byte of its next
turn to the strobe, at strobes 2 and 3.

=================  =================  ===================  ===========
Setting            Margin, strobe 2   Margin, strobe 3     Source
=================  =================  ===================  ===========
D = 43, I = 11     912                1,961                review
D = 21, I = 11     1,235              3,593                review
D = 53, I = 11     1,512              3,499                review
D = 35, I = 12     1,586              3,139                review
D = 61, I = 6      2,141              3,906                review
D = 35, I = 36     2,272              2,211                review
D = 29, I = 9      2,730              4,127                review
D = 28, I = 9      2,746              4,132                review
D = 27, I = 7      2,835              4,270                review
D = 37, I = 9      2,874              4,111                review
D = 37, I = 5      3,157              5,300                review, in step
D = 47, I = 10     4,555              5,448                review
=================  =================  ===================  ===========

Every line was staged at every strobe. D = 37 with I = 5, where the model
gave 2.54 bytes a cycle and lines 2 and 3 late by 1,322 and 4,172 cycles,
took 3.28, 3.49 and 3.51 ring bytes a cycle in the RTL during the three
turns. The smallest margin found in the RTL so far stays 660 cycles at
D = 16 with I = 3 (runs/ilv_rates.rst), and the smallest at a block length
from 4 up is now 912 at D = 43 with I = 11.

test=interleaver now runs five full-load settings, D = 43 with I = 11 and
D = 37 with I = 5 added to the earlier three. Its full-load lines from
``signoff run signoff/txenc.toml --only bench`` on this commit::

  full load D = 43, I = 11: every line staged at least 912 cycles before strobe 2
  full load D = 43, I = 11: every line staged at least 1961 cycles before strobe 3
  full load D = 37, I = 5: every line staged at least 3157 cycles before strobe 2
  full load D = 37, I = 5: every line staged at least 5300 cycles before strobe 3

The run takes 9.6 s of the bench's 15 s, and its watchdog rose from 500,000
to 700,000 cycles for the two settings.

Write rate over every block length
----------------------------------

``scripts/ilv_bank_map.py`` had scored the bank mappings over fifteen block
lengths. With ``--every-block`` it takes every I from 2 to 255 that is prime
to D (9,931 configurations, 80 s). Under the RTL's rule the lowest write rate
at I from 4 up falls from 3.29 (D = 27) to 3.28 at D = 28, with D = 29 and
37 at 3.28 too, as the review's model gave. The best mapping per depth moves
at the edges. D = 29 no longer gains more than 0.05 bytes a cycle from the
skew, which the RTL does not use there anyway, and Gray now wins at 11 and
21 (3.76 against 3.62 and 3.74 against 3.49), where the RTL keeps the plain
order. Both of those rates lie well above the 2.72 of full load, so the RTL's
rule stands.

Not run
-------

- No sweep of every full-load setting in the RTL; the margins above are for
  the settings named.
- The review's proposed line term in the bank function (finding 20) and its
  longer take at I = 2 (finding 21) were not tried.
