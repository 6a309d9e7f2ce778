=============
Design review
=============

The architecture plan of Umnak-TXENC was reviewed before design work. The
review worked concrete cases through the plan step by step and recomputed its
budgets: area and pin counts against the floorplan, timing across boundaries
and corners, the clock and power plans, and the design's own hazards. It
reported only faults that it could show with a failing case. Each was fixed in
the plan, and the fix is part of the specification.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 27 8 31 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Interleaver regions padded to groups of four words wasted most of the
       ring. D = 4 held 2,048 bytes a line, D = 16 held 8,192 and D = 33
       held 8,448, against 16,384. D = 2 and 3 read only 4 and 6 bytes a
       cycle, so they were barred.
     - high
     - Regions padded only to whole words, word c of region r in bank
       (r + c) mod 4 at word address floor(r/4) ceil(D/8) + c, and a linear
       ring for D up to 8. The capacity is 16,384 bytes for D up to 8 and
       wherever ceil(D/8) divides 512, and at least 9,216 otherwise.
     - test=interleaver: D = 2, 9, 16 and 33 at the longest block, then
       I = 127 so that blocks end inside a beat. Passes.
   * - 2
     - The 3-bit step format could not hold every bit table. A bit swap
       between two 9-bit tones at adjacent positions gives 10 then 8, a step
       of -2, and 1-bit tones next to 15-bit tones need a step of 14.
     - high
     - The order (13-bit indices) is stored once per line in one macro, and
       the bit counts in two 512-word planes (active and pending, 4 bits
       each) in the other. The sync flag flips the plane.
     - test=bit_tables: counts that fall along the order, 1-bit tones next
       to 15-bit tones, and tones of 0 bits. Passes.
   * - 3
     - A sync flag with the strobe met line 0's first word already staged
       from the old table. Re-reading the table costs four prefetch stages,
       so strobe to first tone became 9 to 10 cycles against 8.
     - high
     - Order words 0 to 4 of every line are staged, decoded, with the
       counts of both planes (count words 0 and 1), and the sequencer pulls
       them only after the strobe has chosen the plane. An APB write to a
       staged count word restages the line. Strobe to first tone is now 8
       cycles, at the limit, after the handshake registers went in (it was
       6 when the fix was planned).
     - test=sync_strobe: strobe and sync[0] in the same cycle, with its
       strobe latency printed and the new counts checked on tones 0 to 3.
       Passes with 8 cycles.
   * - 4
     - The two halves of the APB write FIFO were reset by different resets.
       With both pointers at 5, a pulse of apb_rst_n alone made the core
       side see 27 entries and replay stale writes. core_rst_n alone replayed
       the last five writes after its release.
     - high
     - Each reset is synchronized into the other domain, and either one
       clears both halves, the synchronizers and the read handshake. While
       the core is in reset APB answers at once with pslverr. Writes in
       flight are lost. The clearing was changed by the fix of finding 10.
     - test=core_reset and test=apb_reset: each reset alone during a table
       load and in mid-traffic, and an APB access in the first cycle after
       each reset ends. Both pass.
   * - 5
     - The ring rule left out the next symbol arriving during the read
       burst, and one fr_ready blocked every line. At full load with D = 5
       and I = 254, line 3's ring also held 4,316 bytes of its next symbol
       by its turn, so it overflowed, and the shared ready stalled all four
       lines for about 5,500 cycles a symbol.
     - medium
     - fr_ready has one bit a line. The specification states the ring rule
       (staged symbol, span and the 64-byte margin of ring_ok within the
       capacity) and how long a line's ready stays low.
     - test=workload: the sustained workload at full load, with a framer
       that interleaves the four lines and honours each line's ready.
       test=ring_full: a full ring holds back only its own line. Both pass.
   * - 6
     - The output could not mark a half-filled last beat. A line of 6,954
       tones ends with a beat of two tones, and slots 2 and 3 carried stale
       indices that the precoder would take as real tones.
     - medium
     - pc_tone_valid[3:0], with empty slots carrying tone 0 and a zero
       point.
     - test=bit_tables, its last part: tone counts of 2 mod 4 (6,954, 2,
       130 and 10). Passes. At the current width of two tones slots 2 and 3 are always
       empty, so the run checks that a last table word of two tones ends the
       line in one beat, with the empty slots marked.
   * - 7
     - Entering or leaving BIST in traffic broke the macro's rule. bist_en
       could rise while the interleaver queues and the APB FIFO still
       accessed the macros in the cycle before and after A_BIST_EN changed.
     - medium
     - txenc_bist stops the functional traffic, holds A_MEN and A_BIST_MEN
       low for a cycle on each side of the change, then switches. Contents
       are undefined after BIST.
     - test=bist: bist_en toggled in mid-traffic, with the SRAM wrapper's
       assertion on the macro's rule. Passes.
   * - 8
     - The clock-tree estimate was optimistic, and early macro clocks spent
       the skew limit. sg13g2_buf_16 gives about 0.18 ns a 500 um stage with
       its wire, so a 5 mm trunk with leaves and a clock gate reached 3.0 to
       3.1 ns. Macros clocked 0.4 ns early on top of a 0.35 ns register
       spread gave 0.75 ns of skew.
     - medium
     - Repeaters about 1 mm apart on a trunk, about 2.4 ns in all,
       budgeted from the slow Liberty. As built, sg13g2_buf_16 repeaters
       0.8 to 1.0 mm apart run along S1 and north through the west column to
       S2 and the north edge, with a double-width rule on Metal4 and Metal5.
       The tree builder works below ten taps, and delay cells in front of
       the early taps balance them. The macros are balanced with the
       registers, since the read path closes with about 1.0 ns to spare.
     - runs/route_first.rst, routed and extracted, slow corner. Sign-off's
       clocks check: 1.93 ns mean insertion delay, 0.33 ns skew, 75 ps
       slew. ``scripts/clock_report.tcl``: 1.53 ns latest insertion delay,
       0.46 ns skew with the SRAM clock pins. Both pass against 3.0 and
       0.6 ns. The unbalanced first tree had 1.59 ns of skew
       (runs/cts_trunk.rst, run 1).
   * - 9
     - The Reed-Solomon chain meets the period only with constant
       multipliers. Four chained general GF(256) multipliers in the
       remainder update exceed the period at the slow corner.
     - low
     - Constant coefficients for each R, selected by R.
     - runs/place_resetdist.rst: placed at the slow corner with ideal
       clocks, no failing endpoint, tightest path an SRAM read at +0.26 ns.
       runs/route_first.rst: routed, slow-corner setup WNS +0.78 ns with no
       failing path, and the remainder loop is not among the worst paths.
       Neither report prints this path's own slack.
   * - 10
     - The Rev A provisions for Rev B Change 2 were lost. The reserved
       STATUS bits [7:4] were constant 0, so synthesis folded their read
       inputs into the read mux and removed their clear decode, which drove
       nothing, while equivalence still passed. The metal-only change would
       then need about 36 gates against the limit of 30.
     - high
     - Each line's bit is built from kept cells in txenc_status_hook: a
       tie-low cell on its own read-mux cell, ORed into read data bit 4 + l,
       and a clear decode of the STATUS write strobe and write data bit
       4 + l. Synthesis keeps them by attribute. The floorplan holds them
       under dont_touch, because dead-logic removal took the clear decodes
       and tie repair replaced and then merged the ties. Change 2 then takes
       20 gates and four spare flops, repeaters aside.
     - ``make check-hooks`` on the placed DEF in CI, and on the final DEF
       under ``make signoff``. It failed on the placed design before the
       fix (no cells) and on the placement with the cells but without the
       floorplan's dont_touch, and fails on tests/cases/hooks_bad.def.
       Passes on the placed design now.
   * - 11
     - Padding each region of D bytes to whole words left a ring of only
       9,216 bytes at D = 9, against 16 KB a line. At D = 9, I = 64 and
       8,192 tones at 11 bits the ring rule needs 11,320 bytes, so fr_ready
       fell before the symbol was in and the line never staged it.
     - high
     - Every ring is unpadded, 16,384 bytes for every D, with each aligned
       group of four words in four banks. At the depths where the plain
       word order puts a beat's bytes into one or two banks, the line takes
       a skewed bank order, chosen by a bank mapping analysis. A bank takes
       at most two words of a beat a cycle, and the rest wait a cycle.
     - test=ring_full, its last part: D = 24 and I = 127 over three
       symbols past the ring's end, then D = 9, I = 64 at 11 bits, staged
       and sent with latency 8. Failed before the fix with the line not
       staged at 8,740 of 10,616 framer bytes, passes after it
       (runs/ilv_rates.rst).
   * - 12
     - Back-pressure closed up the Rev A gap between lines. The gap was only
       a stall cycle of the sequencer, and the output buffer stores only
       valid beats. With ``pc_ready`` low while line 0's last beat waited,
       line 1's first beat entered the skid register and left in the cycle
       after the last beat, with no idle cycle.
     - high
     - The gap travels down the pipeline as an empty beat issued by the
       line_gap flop, which takes an output buffer place and holds the
       output register for one cycle with ``pc_valid`` low. One idle cycle
       follows every line's last beat. Rev B still removes the gap by tying
       that flop's input low.
     - Every run of the testbench checks that ``pc_valid`` is low in the
       cycle after a beat with ``pc_last`` is taken. test=gap_backpressure
       holds ``pc_ready`` low for one to four cycles at all 16 line ends of
       four short symbols. Before the fix it failed at the first line end,
       and seven of the twelve earlier runs failed the check too. Passes.
   * - 13
     - A line without data stopped every line. When line 0's framer stopped,
       its turn waited for bits at its first beat, so lines 1 to 3 sent
       nothing, the next strobe overran, and a sync flag for line 2 that it
       carried was lost, leaving line 2 on its old table.
     - high
     - At the strobe an enabled line whose window does not hold the bits of
       a beat is skipped and sets LINE_SKIP in STATUS, and the other lines
       run with no cycle lost. A skipped line holds its sync flag, so its
       plane flip, PEND_DONE clear and ``pc_swap`` come with its next
       transmitted symbol. A line that runs short within its turn still
       stalls.
     - test=starved_line: line 0's feed stops after its first symbol, two
       strobes carry sync flags for lines 0 and 2 and for line 0 again, and
       line 0 runs with its new table once the feed returns. Before the fix
       the output stalled at line 1's first beat. Passes.
   * - 14
     - A reset of one domain alone could replay an old write. With the
       write FIFO empty and both pointers at 5, apb_rst_n falls just before
       a core_clk edge. The AND of the two resets cleared the core half's
       pointer and synchronizer flops on their reset pins, each at its own
       time, so for a moment the pointers differed and the edge wrote an old
       FIFO word into a register or table. core_rst_n disturbed the running
       APB half in the same way. RTL simulation clears every bit at once,
       and timing checks do not cover the path.
     - high
     - No flop takes the other domain's reset on its reset pin, and none
       that the other half samples changes except at its own edges. After a
       core reset the core half closes, the APB half clears its half and
       answers with held, the core half clears its own, and both open again
       (hold, held and pending, given under Resets in the specification).
       The APB reset leaves the crossing alone, and a write cut off by it
       never becomes visible to the core.
     - ``make check-resets`` on the synthesized netlist (fails on the old
       netlist with 63 apb_clk flops reset by core_rst_n and 56 core_clk
       flops reset by apb_rst_n, passes now). test=apb_reset and
       test=core_reset: each reset alone at 24 phases against the other
       clock, with writes in the FIFO or an empty FIFO away from pointer 0,
       and an access in the first cycle after the reset. Both pass.

The review also worked through these parts of the plan and found them sound:
the symbol timing (8,195 cycles is 37.5% of 21,875, and 16,387 at two tones a
cycle is 74.9%), the macro area and die size, the pin counts on each side,
the SRAM read path against the period, the depth of the recursion, the port
budgets, the time to load a table over APB, the spread of a block over the
four banks, and the per-line Reed-Solomon remainders across alternating
beats. It also found the Rev B gate counts sound, which finding 10 later
showed to be wrong for Rev A as synthesized.

Findings 10 to 14 came from a later reading of the plan against the
requirements, after the RTL freeze. Each case was first checked on the
design as built, and each failed there before its fix
(runs/review_cases.rst, runs/ilv_rates.rst).

Status
======

The covering runs of findings 1 to 7 are runs of the top-level testbench,
named as in the design's bench list. All twelve testbench runs, these among
them, pass at commit cafec4b, the RTL of the routed layout
(runs/place_resetdist.rst). That commit's workload gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - symbol_cycles
     - 16,387
     - 16,387
   * - tones_per_cycle
     - 2
     - at least 2
   * - strobe_latency
     - 8
     - 8

Findings 10 to 14 changed the RTL after that commit, and their runs are
runs of the same testbench. With these fixes every run of the current bench
list passes, and the workload again gives symbol_cycles 16,387 and
strobe_latency 8.

Findings 8 and 9 were first covered by the routed layout of commit cafec4b
(runs/route_first.rst). The current layout, with findings 10 to 14 in its
RTL, has had ``make signoff`` run whole on it (runs/signoff_final.rst); its
one open item, the spare-cell share, is listed in signoff/pending, so it is
not signed off. Each row is updated with its result when its run passes, and
a run that fails is kept in the table with its failure until it is fixed.


Changes since the review
========================

These changes to the plan came after the review and have not had a review of
their own:

* The mapper width is two tones a cycle, because synthesis gave 51,890 logic
  cells at two and 54,032 at four, both far above the planned 31,000.
* The handshakes between the east column and the streets leave registers,
  which raised strobe to first tone from 6 to 8 cycles, the limit.
* The interleaver writes the bytes of a beat that share a bank word as one
  masked write, with eight-entry queues per bank and eight take-store slots,
  and at D = 62 to 64 its bank order follows the Gray code of word bits 4
  and 3, because four lines at full load missed strobes with four entries and
  the earlier skew (runs/ilv_rates.rst).
* The interleaver rings are unpadded, 16,384 bytes for every D, with a
  skewed bank order at some depths in place of the region rings.
* The Rev A line gap is an empty beat that travels to the output, one idle
  output cycle after every line's last beat, in place of a stall cycle
  alone.
* A line whose bit window lacks its first beat at the strobe is skipped for
  that symbol and flagged in STATUS.LINE_SKIP, and its sync flag waits for
  its next transmitted symbol.
* The APB crossing clears its halves in a request and acknowledge sequence
  after a core reset, and an APB reset leaves it alone, in place of the
  joint reset of both halves.
* STATUS bits [7:4] read through kept cells for Rev B.
* The power grid has no Metal5 in the cell area, because the planned straps
  could not be built there.
* The channels between the macro columns are 160, 120 and 60 um wide in place
  of three of 60 um, and S1 and S2 take 48% and 42% of the free height,
  because global routing overflowed in the 60 um channels.
* The core reset reaches each unit through a local synchronizer, which
  releases every unit two cycles later than before.
* The clock trunk runs on Metal4 and Metal5, not Metal5 alone, and its taps
  are balanced by delay cells.
* The spare cells covered the north-east keep-out as well, at 4.64% of the
  cell area. The strip floorplan that replaced that lattice had a review of
  its own (below).

Review of the strip floorplan
=============================

The floorplan that keeps the logic in open strips and draws the spare
clusters along them (the specification, Keep-outs and regions and Rev B
provisions) changed the architecture, so it had a review of its own, by a
reviewer who read only the requirements and the changed plan. It worked the
strips' sizes, the line spacing, the cluster count, area and reach, the
kinds that the Rev B changes take, and the wires across the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 15
     - Change 2 with its repeaters exceeds 30 gates. For the two lines whose
       sequencer registers lie about 1.5 mm from the register file, three
       long wires (PEND_DONE, the clear decode's output, the flag's Q) at
       two spare inverters each give 20 + 3 x 2 x 2 = 32 gates, and 40 if
       the flop's reset and the allowed flip also cross.
     - high
     - The change cuts flip's tree where it leaves for the plane and
       swap-mark registers and drives those branches with the allowed swap,
       so Rev A's own repeaters carry it. Where the cut lies far from the
       register file, as on the final Rev A layout for every line, only
       ~flip (from a spare inverter) and PEND_DONE (from its flop) cross the
       distance, and set is made beside the flag: 6 gates and a flop a line,
       28 spare cells, no repeater. The change script picks the clusters so
       that every new net stays within its driver's reach, and fails on any
       net that would need a repeater.
     - runs/revb_eco.rst: the gates used per change and their places, and
       the changed paths' slack.
   * - 16
     - A repair buffer that lands inside the hard keep-out, on a net from S2's
       east end to the east column, is moved to the nearest free row, up to
       0.8 mm away, as in the earlier hard keep-out that cost 1.87 ns.
     - medium
     - Seen in runs 4 to 6 of runs/spares_regions.rst (up to 1,200 um
       moves). The APB strip's repair cells now join its group before every
       legalization, the FIFO's read multiplexer is placed in the strip, and
       gates over the count macros go to S1 below them first.
     - runs/spares_regions.rst, run 7: +0.78 ns at global routing, +0.75 ns
       routed (flow), router violations 0; the sign-off run of the final
       layout.
   * - 17
     - Core_clk registers that legalization moves into the second channel
       between the count macros would find only apb_clk spare flops near,
       if the channel's clusters were on apb_clk as the plan's words
       ("north of S1 in the east half") read.
     - medium
     - The clusters there are on core_clk: ``flow/spares.tcl`` takes apb_clk
       only north of the count macros (y above 1,581 um). The specification
       now says so in those terms.
     - The spare-cell map of the final layout (``make views``), which gives
       each spare flop's clock.
   * - 18
     - The same words put 15 of the east column's 36 clusters on apb_clk if
       a script were coded from them.
     - low
     - As 17: the rule is written by strip, the APB strip and the corridor
       above the count macros.
     - As 17.
   * - 19
     - The gap pass samples every 10 um on every fourth row, so a cell can lie
       9 um from a sample point, and up to 103 um from a cluster that is
       94 um from every sample.
     - low
     - No change to the pass: the strips need no gap cluster, and
       ``scripts/check_spares.py`` measures every cell of the final layout,
       so a cell beyond 100 um fails there.
     - runs/spares_regions.rst, run 7: farthest cell 92.5 um.

Review of the interleaver's full-load change
============================================

The full-load change of the interleaver (Gray bank order at D = 62 to 64,
eight-entry bank queues and store slots) changed its micro-architecture after
the reviews above, so it had a review of its own, by a reviewer who read only
the requirements, the specification and the interleaver's RTL. It traced the
bank functions, the queue and store-slot logic, read against write priority,
the ring wrap, resets and line stops in mid-traffic and the counter widths,
and built a cycle model of the write path to check the specification's rates.
It found no fault in the logic. Its model reproduced the specification's
one-line rates and full-load margins to within 1%.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 20
     - Four lines configured alike and started together at D = 37, I = 5.
       In the review's model the lines run in step and the write path
       takes 2.54 bytes a cycle, below the 2.72 of full load, so lines 2
       and 3 miss the second strobe by 1,322 and 4,172 cycles.
     - medium (as reported)
     - Not reproduced in the RTL: the same load in the testbench (four
       lines configured alike, enabled in one write) staged every line at
       least 3,157 cycles before each strobe, at 3.28 to 3.51 ring bytes a
       cycle during the turns. The difference is the start: the RTL sets
       the lines up one after another, 7 cycles apart, so with the
       testbench's framer lines 2 and 3 run two and four beats behind
       lines 0 and 1 and never in step. Given those offsets the review's model
       gives 3.41 bytes a cycle, as the RTL took before the first strobe.
       Lines in step, which need a framer that holds back beats, were not
       run. No RTL change. The review's proposed line term in the bank
       function stays on record and was not tried.
     - test=interleaver, full load at D = 37, I = 5 (runs/ilv_review.rst);
       the probe and model run in runs/ilv_sweep.rst.
   * - 21
     - I = 2 at full load takes 2.00 bytes a cycle against 2.72.
     - medium
     - Already an open limit of the write generator in the specification
       and the README. The review proposes a take that may end at the end
       of the next block, which was not tried.
     - runs/ilv_rates.rst (D = 5 and 9 with I = 2 short at every strobe).
   * - 22
     - The mapper width section called counts of an earlier RTL the
       design's size and gave the interleaver's share on that RTL.
     - low
     - The section names the RTL that the width was decided on and gives
       today's count, 68,264 cells (62,153 logic).
     - The specification, Mapper width.
   * - 23
     - Three statements on the slowest settings were wrong: the lowest write
       rate over "every I from 4" had been taken over a list of I only
       (3.27 at D = 28, 29 and 37 with I = 9 in the review's model, against
       3.29 at D = 27); D = 64 and 16 were called the depths with the
       slowest writes; D = 39 with I = 7 was called the slowest setting,
       where the review's model found 26 with smaller margins.
     - low
     - The statements are corrected. The bank mapping analysis now runs over
       every I from 2 to 255 (3.28 at D = 28), and RTL probes of the review's
       settings found 912 cycles at D = 43, I = 11, which now runs in
       test=interleaver.
     - test=interleaver, full load at D = 43, I = 11; runs/ilv_review.rst.

Testbench findings after release 1.0
====================================

Finding 24 came from the testbench, not from a review. Cases added to
test=starved_line after release 1.0, to skip lines in more ways than the one
directed run of finding 13, failed on the RTL of both revisions of release
1.0. It is fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 24
     - A line without data can still stop another line. The bit extractor
       grants the chunk transfer to the first line with queue room, counted
       from the line in turn, without asking whether it offers a chunk.
       While the sequencer is idle that is line 0, so an enabled line 0
       whose framer has stopped takes every grant, and a line that has to
       fill its window between symbols is skipped at every strobe (five in
       a row in a probe with only lines 0 and 3 enabled).
     - high
     - Fixed in release 1.1. ``txenc_bitx`` grants only lines that offer
       a chunk (``room[line] && ck_valid[line]``). Placed afresh, the fixed
       design overflowed global routing by 12,642 tracks and Rev B's change
       missed setup, so Rev A's layout is release 1.0's with the grant
       registers' new fan-in cone grafted into its routed database
       (``eco/reva_grant.mk``): 57 cells and 30 repair buffers added, the
       32 cells of the old cone removed, one cell moved by 0.96 um, and the
       grafted netlist proved equal to ``rtl/``. Rev B's change runs on the
       grafted layout. For release 1.0, software avoids the fault by
       disabling a line whose framer stops (interface description,
       Erratum).
     - test=starved_line, last case: line 0 dry, line 3 enabled again and
       staged, must run at the next strobe. Failed on both revisions of
       release 1.0 (runs/reset_overlap.rst); passes on release 1.1
       (runs/reva_grant_eco.rst, runs/release_1_1.rst).

Review of release 1.2's routing changes
=======================================

Release 1.2 builds the rails' via stacks again with two cuts before global
routing and lets the tree builder into the APB strip (runs/grt_via_stacks.rst).
A fresh review, given only the requirements, the plan, the specification's
sections on the power grid, clock tree and routing, the run record and the
changed scripts, reported the findings below. None was a
fault of the grid's electrical design: at 73.5 mW a stack carries 2.6 to
4.8 uA, against 0.4 mA a cut.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 25
     - The change moves Rev A's tree cells and, at the tree's legalization,
       other cells, so release 1.2's Rev A differs from release 1.1's below
       Metal1, while the hand-off still described release 1.1. A Rev B built
       from this checkout is no metal-only change of release 1.1's masks.
     - high
     - Release 1.2 is a full-mask revision of Rev A, signed off whole, with
       its own views; its Rev B is the metal-only change of release 1.2's
       Rev A. The integration notes and the README say so.
     - runs/release_1_2.rst: ``make signoff`` on both revisions, Rev B's
       frozen table and ``make check-base-layers`` against release 1.2's
       Rev A.
   * - 26
     - The graft, Rev B's change and the overflow probe source the same
       routing hook on routed databases, so each ripped up and built the
       whole grid again under finished signal routes. A difference in the
       rebuilt shapes would have overlapped the routes without an error.
     - medium
     - The hook builds the grid again only while its rail stacks are wider
       than two cuts, and checks both nets' connectivity after it.
     - The three final DEFs were the same bytes with and without the guard
       (runs/grt_via_stacks.rst); the connectivity check stopped on a
       routed database with 2,000 rail stacks removed.
   * - 27
     - The two-cut stacks and their narrow Metal2 to Metal5 pads had no DRC
       or LVS result.
     - medium
     - None needed in the design; the checks were run.
     - runs/release_1_2.rst: sign-off's main DRC rules and LVS on both
       revisions. The kit's extra rules were not run on release 1.2.
   * - 28
     - The specification said the static drop had not been measured, and
       the run record gave one drop figure without its rail.
     - low
     - Both rails' figures are in the specification (Power grid).
     - runs/release_1_2.rst, sign-off's IR check.
   * - 29
     - With the strip's region away during the tree, a core_clk tree buffer
       placed in the strip would join its group when the region is put
       back.
     - low
     - None: the final DEF has no core_clk tree cell in the strip. A check
       in the flow for it was not added.
     - runs/grt_via_stacks.rst, the final DEF's cells in the strip.
   * - 30
     - The specification gave 75 apb_clk buffers in the strip, where 64 of
       the 75 lie in it.
     - low
     - Corrected.
     - runs/grt_via_stacks.rst.

Defects in the RTL of release 1.2
=================================

The defects below were found in the RTL of both revisions of release 1.2,
each with a case that failed. Each covering test or check was seen to fail on
release 1.2's RTL, and passes on release 1.3, whose Rev A is placed and
routed afresh from the mended RTL (runs/mended_layout.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 31
     - Odd bit counts were not mapped to the G.993.2 constellation. A 3-bit
       tone with label 4 came out at (-3, 1) in place of (-3, -3), and a
       7-bit tone with label 1101111 at (-9, -1) in place of (-1, -9); 43,498
       labels of the odd counts 3 to 15 gave other points.
     - high
     - ``txenc_qam`` takes b = 3 from the standard's label figure and, for
       odd b from 5, the top two bits of X and Y from the standard's table
       on the five MSBs. The reference model follows the standard.
     - test=bit_tables, first part: every label of b = 3 and b = 5 and the
       b = 7 example against the standard's points, then every odd count
       against the model (runs/qam_trellis.rst).
   * - 32
     - The trellis encoder coded another code than Wei's 16-state code of
       G.993.2, whose parity checks were all in D^2, so a G.993.2 receiver
       could not decode it. From the second coded pair on the points
       differed.
     - high
     - ``txenc_tcm`` updates the state as the standard's state machine and
       terminates with u1 = S1 xor S3, u2 = S2.
     - test=bit_tables, second part: the points of a 32-tone table at 2 bits
       with chosen data, then random data against the model
       (runs/qam_trellis.rst).
   * - 33
     - A line whose framer stopped after a symbol's data stalled every line.
       A beat fired only while the window held the largest take (29 bits at
       width 2), so a turn that used the line's last bits never ended and
       every later strobe was refused.
     - high
     - ``txenc_bitx`` fires a beat when the window holds that beat's take,
       compared a cycle ahead in a register.
     - test=starved_line, case framer_stop: symbol 1 completes, line 0 is
       skipped at the next strobe and lines 1 to 3 run
       (runs/stall_ring.rst).
   * - 34
     - The same stall with interleaving: at N = 110, R = 2, I = 136, D = 61
       the 25th turn waited for ring positions that it did not need, because
       a ring word counted as ready only when written to its end.
     - high
     - ``txenc_ilv_rsched`` reads the bytes of the head word up to the
       line's chunk end on their own once they are written.
     - test=starved_line, case framer_stop_interleaved
       (runs/stall_ring.rst).
   * - 35
     - At K = 4 with R = 14 or 16 every beat closes a codeword and brings up
       to 20 ring bytes, so the beats past the registered ready overran the
       64-byte margin of ``ring_ok`` and overwrote unread bytes.
     - high
     - The margin is 128 bytes. The ring rule and its figures follow, and
       ``make ilv-sweep`` was run again (runs/ilv_sweep.rst).
     - test=ring_full, case ring_margin: three settings, the design's
       assertions off as well (runs/stall_ring.rst).
   * - 36
     - A CTRL write during BIST was lost, since the requested enables were
       cleared in every cycle of BIST.
     - medium
     - ``txenc_regs`` clears them once, at BIST entry.
     - test=bist: CTRL written and read in BIST and after it, and the line
       enabled after BIST (runs/apb_bist_tables.rst).
   * - 37
     - After an APB reset that cut a read, every later read returned the
       previous read's data. The answer to the cut read completed the next
       one, and a request could leave while the APB half was still in reset.
     - high
     - No read request leaves during the APB reset, and a read completes
       only on an answer whose toggle matches its request's.
     - test=apb_reset, case cut_read_resets: twelve reset timings
       (runs/apb_bist_tables.rst).
   * - 38
     - A core reset within the setup time of a table write could write a
       kept table word at an address with some bits cleared, or give the
       macro a short clock pulse, since the macro controls and the clock
       gate's enable came straight from flip-flops that the reset cleared
       between edges. The interleaver banks and BIST had the same cause.
     - high
     - Every register that drives a macro pin or a macro clock gate takes
       the core reset at clock edges (requests, BIST state) or has no reset
       (address, data, mask).
     - ``make check-resets``: no macro input or macro clock-gate enable
       comes from a flip-flop cleared between edges. It failed on release
       1.2's netlist (runs/apb_bist_tables.rst).

Defect in the RTL of release 1.3
================================

The defect below lies in the RTL of both revisions of release 1.3. It is
mended in ``rtl/`` at commits 9b1a154, 1537c7d and 5ed7206, which release
1.4 places and routes. The layouts of release 1.3 keep it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 39
     - A line whose framer stopped with a turn's last bits inside a 64-bit
       chunk stalled every line. The read scheduler read a ring word only
       once it was written to its end (apart from the bytes up to a chunk
       end when P0 is not a multiple of 8), the packer queued only whole
       chunks, and the window took 64 bits a refill. With line 0 at N = 20,
       R = 0, I = D = 1 and 80 bits a symbol, and its framer stopped after
       five beats (20 bytes), symbol 1 stopped at line 0's beat 3, every
       later strobe was ignored, and the same held at N = 22, R = 2 and in
       interleaved settings.
     - high
     - A line whose framer has given the ring no byte for 15 cycles and
       whose head word is not written to its end is dry, and reads the
       written bytes of that word on their own. Once such a line's chunk
       queue is empty and none of its reads is in flight,
       ``txenc_ilv_pack`` offers its partial chunk of 1 to 7 bytes with its
       byte count (``ck_len``), and ``txenc_bitx`` appends as many bits as
       the chunk holds. The specification states the rule in its sections
       Ring rule and Banks, writes and reads.
     - test=starved_line's five stopped-framer cases (framer_stop_short,
       framer_stop_parity, framer_stop_offset, framer_stop_codewords,
       framer_stop_block). Each stalled the output on release 1.3's RTL
       and passes on the mended RTL at 2 and at 4 tones a cycle
       (runs/stopped_framer.rst).

Defect in the RTL of release 1.4
================================

The defect below lies in the RTL of both revisions of release 1.4. It is
mended in ``rtl/`` at commit 8eae56c, which release 1.5 places and routes.
The layouts of release 1.4 keep it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 40
     - A staged turn lost a cycle when its line's framer had paused for
       15 cycles or more between beats before the line was staged. Each
       pause left the line dry, each of its reads reached the bit extractor
       as a short chunk, and each short chunk took one of the line's three
       queue entries, while the window appends one entry a refill. With line
       0 at N = 138, R = 2, I = 5, D = 1 and 234 tones of 15 bits, three
       single beats 32 cycles apart after symbol 0 made symbol 1 take 118
       cycles for 117 beats; four lines of 8,192 tones with such beats after
       each turn took 16,388 cycles in Rev A and 16,385 in Rev B.
     - medium
     - A chunk that reaches a queue whose last entry is short fills that
       entry up to 64 bits in ``txenc_bitx``, and only its remaining bytes
       take a new entry, so every entry but the last holds a whole chunk.
       The specification states it in its section Bit extraction and
       trellis coding.
     - test=starved_line's cases framer_pause and framer_pause_lines
       (also ``+test=`` alone). Both failed on release 1.4's RTL and pass
       on the mended RTL on both revisions (runs/framer_pause.rst).

Defect at four tones a cycle in the RTL of release 1.5
======================================================

The defect below lies in the RTL of both revisions of release 1.5 at four
tones a cycle, the width that the RTL keeps as a package parameter and that
the layout does not build. It is mended in ``rtl/`` at commit 48b1dc5. At
two tones a cycle that RTL synthesizes to the same netlists as release 1.5,
so the layouts of release 1.5 stand for it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 41
     - At four tones a cycle a staged turn lost a cycle after its line's
       framer had stopped at the end of the turn's data (framer_pause: 60
       cycles for 59 beats; framer_pause_lines: 8,199 for 8,195) or had
       paused between single beats (N = 240, R = 16, I = 8, D = 13, 2,000
       tones of 15 bits: 501 cycles for 500 beats). The packer's six chunks
       of credit were nearly all in flight at one word read a cycle, so the
       line in turn kept one or two chunks queued and the last word's
       two-part read came a cycle late; and a short last entry of the bit
       extractor's queue could not be joined while the queue held three
       entries, so the turn took it unjoined.
     - medium (at the width that is not built)
     - At four tones a cycle ``txenc_ilv_pack`` keeps ten chunks a line,
       and ``txenc_bitx`` counts the grant's room in whole chunks, three at
       most, with a fourth entry for the short bytes behind them. At two
       tones a cycle both stay as they were. The specification states both
       in its sections Banks, writes and reads, and Bit extraction and
       trellis coding.
     - ``make wide-bench``: at four tones a cycle the sign-off bench's
       runs, framer_pause, framer_pause_lines and 300 settings of
       test=pause_probe on both revisions, and the 300 settings at two.
       On release 1.5's RTL 81 of 314 runs missed at four tones a cycle;
       on the mended RTL all pass (runs/framer_pause.rst). CI runs it with
       200 settings.
