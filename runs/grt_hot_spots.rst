Global routing: the three hot spots of the final Rev A layout
=============================================================

The final Rev A layout of `release_1_0 <release_1_0.rst>`_ leaves 465 tracks
over capacity at global routing, and detailed routing clears them. This record
finds the cause of each hot spot and tries the fixes that the causes suggest
within the placement and clock-tree scripts. Every run started from the
synthesized netlist and floorplan of that layout, at 8 threads, and ran at
least to global routing. Placing that build again gave a bit-identical placed
DEF, so the runs differ only by their change. Overflow is the router's last
report of the step (after repair), split into areas by
``scripts/congestion_areas.py``:

=====================  ======================================
Area                   Box (um)
=====================  ======================================
APB strip, west end    x 1,800 to 2,700, y above 2,950
west column            x below 420, y 2,400 to 3,200
S2                     x 349 to 2,100, y 2,237 to 2,475
elsewhere              S1 and the rest, in small groups
=====================  ======================================

.. image:: images/grt_hot_spots_before.png
   :width: 600
   :alt: Before: gcells over capacity at the west end of the APB strip, in
         the west column beside bank 2, in S2 at the first channel and in S1

The marks are the gcells of the congestion report, drawn over the DEF of the
global route by ``scripts/congestion_image.sh``. The nets and cells of each
area come from that report, the DEF and the route guides.

Causes
------

**APB strip, west end** (135 tracks, 104 of them horizontal). It was the
apb_clk clock tree. Of the 353 nets on the overflowing gcells, 116 were
apb_clk tree nets, and of the 240 cells under them 111 were tree cells, 63 of
them leaf inverters of size 16. The tree builder puts no new cell into a
region whose group the cell is not in, and the keep-out lies south of the
strip. The only free rows near the 403 apb_clk registers were the corridor and
the row above bank 3, so all 555 buffers of the tree went there. The tree had
262 buffers with a single load, 12 levels and 256 mm of wire, and its leaves
stood up to 1.7 mm from their registers (616 um at the median). Its latency
was 2.0 to 2.16 ns, and the slowest edge at a register took 791 ps. Making the
region inclusive for the tree did not help, because the builder still kept
out of it (probe in the table below).

**West column beside bank 2** (110 tracks, all vertical, at y 2,830 to
3,000 um). It is the RS encoder's remainder update, the fan-in of
``u_rs.remainder``, with 5,075 gates (1,655 XNOR2, 1,259 AOI22, 668 NAND2,
546 XOR2 and 544 O21AI). Its 32 feedback bits reach the parity trees of all
128 remainder bits for each of the eight values of R, and the network lies
between two groups of remainder registers, at y 2,400 to 2,800 and 3,000 to
3,160 um. Of the 614 nets on the overflowing gcells, 599 belong to it and 19
pass through. The rows there are only 40 to 50% filled, but hold 12 to 17
signal pins per 100 um2, against 8 to 13 in the rest of the column. The guides
use 11.2 of the 12.75 Metal4 tracks and 4.9 of the 6.75 Metal2 tracks per
gcell edge there, against half of Metal3 and Metal5.

The runs below showed that the network's wires, not its pins, decide. Each
change that spread it made it worse, and the global placer puts it either
beside bank 2 (about 100 tracks) or beside bank 0 and count 0, where the column
also carries the interleaver's traffic between S1 and S2 (about 1,000 tracks or
more). Seed 1, the flow's own, puts it beside bank 2.

**S2 at the first channel** (95 tracks, 79 horizontal, at x 920 to 1,250 um).
It is the mouth of the first channel. The street's 237 um at x = 1,150 um are
crossed by 741 nets on Metal3 and Metal5 (run 2): the four banks' capture
registers to ``u_ilv.u_pack`` (344 tracks), which turn down the channel, the
writes of ``u_ilv.u_merge`` and ``u_ilv.u_rsched`` to banks 1 and 3 (about
120), the BIST bus from ``u_bist`` to the banks and tables (about 150) and the
BIST read-back (about 70). The guides use 9.7 of 11.1 Metal3 tracks and 11.5
of 14.6 Metal5 tracks per edge on average over the area. The hard blockages in
the channel keep cells out, not wires. The demand follows from the street's
height, which the macro placement sets, and from the BIST bus, which is
registered once for all twelve macros, so no placement rule was tried here.

The spare clusters are no cause. They are 24 of the 2,129 cells under the
west column's overflowing gcells, six of its 614 nets are scan connections of
spare flip-flops, and no spare net is among the leading nets of the other two
areas. The keep-out south of the APB strip acts only through the clock tree
above.

Runs
----

The probe made the strip's region inclusive while the tree was built. Run 1
took the region away while the tree was built (``flow/clock_trunk.tcl``) and
put it back, with the same box and members, at the first legalization after
the tree (``flow/apb_strip.tcl``), where the tree's buffers in the strip join
it. It also padded the 5,075 gates of the remainder update by one site on
each side in global placement, legalization, the clock tree and global
routing. Run 2 has the strip fix alone, run 3 adds the padding at
legalization only, so that the gates move at most some 40 um. Runs 4 to 6
held the encoder beside bank 2 with an inclusive region for its registers and
update gates: the column from S2 up and the strip over bank 2 in runs 4 and 5,
the column beside bank 2 alone in run 6. Run 7 is run 3 with a split of any
clock tap that drives more than eight loads (below). Seeds 2 and 3 are the
placer's ``-random_seed``, given in ``GLOBAL_PLACEMENT_ARGS``.

==========  ===============================  ========  ======  ======  =====  ======  =======  =====
Run         Change                           Overflow  APB     West    S2     Else-   Setup    Hold
                                                       west    column         where   (ns)     (ns)
==========  ===============================  ========  ======  ======  =====  ======  =======  =====
before      final Rev A layout               465       135     110     95     125     +0.73    +0.15
probe       strip inclusive for the tree     972       1       256     276    439     +0.69    +0.15
1           strip fix, RS padding            3,663     1       2       112    3,548   +0.66    +0.15
2           strip fix                        419       0       132     145    142     +0.71    +0.15
3           2, RS padding at legalization    352       0       80      140    132     +0.58    +0.15
2, seed 2                                    1,079     0       3       79     997     +0.59    +0.15
3, seed 2                                    880       0       4       52     824     +0.57    +0.15
2, seed 3                                    894       0       425     217    252     +0.65    +0.13
3, seed 3                                    507       0       199     155    153     +0.63    +0.15
4           3, RS padding, RS region         2,783     3       2,232   121    427     +0.51    +0.14
4, seed 2                                    3,284     31      1,849   326    1,078   +0.71    +0.13
5           3, RS region                     3,751     0       2,185   1,158  408     +0.61    +0.13
5, seed 2                                    2,186     2       1,512   264    408     +0.61    +0.14
6           3, RS region beside bank 2 only  23,760    850     3,275   459    19,176  +0.34    +0.13
7           3, tap fanout split              407       0       78      122    207     +0.60    +0.15
==========  ===============================  ========  ======  ======  =====  ======  =======  =====

Setup is the worst slack of the stage report at global routing (slow corner,
estimated parasitics, after the step's repair), and hold the worst slack of
its hold paths. TNS was 0.00 in every run.

In run 1 and in the seed-2 runs of runs 2 and 3, the placer put the encoder
beside bank 0 and count 0, and the overflow followed it there. The regions of
runs 4 and 5 spread the encoder over their whole box, 25 to 50% of the rows
filled over 900 um of the column, and its longer wires overflowed the column
far more. Run 6 upset the whole placement (-1.30 ns after the clock tree) and
was not looked into further.

Padding at legalization alone moves the gates only locally, and it gave less
overflow with all three seeds: 419 to 352, 1,079 to 880 and 894 to 507 tracks
in all, and 425 to 199 in the west column with seed 3. Setup at global routing
fell each time, though, from +0.71, +0.59 and +0.65 ns to +0.58, +0.57 and
+0.63 ns. In run 3 the clock trees came out deeper, the twelve macros were
clocked 0.1 to 0.2 ns later, and their capture paths kept 0.58 to 1.01 ns,
against 0.72 to 1.01 ns in run 2. That is under the +0.68 ns at global routing
of `grt_west_column <grt_west_column.rst>`_. Run 3 was also taken on to the
final layout (``make check-spares``): 5,325 router violations down to 0, setup
+0.64 ns and hold +0.12 ns in the flow's final report, against +0.74 and +0.14
ns for run 2. Sign-off's slack and clocks checks passed on it (setup +0.679
ns, hold +0.129 ns), but its electrical check failed, because the tree builder
hung ten buffers on ``clock_tapbuf_s1_1`` against the fanout limit of 8, as it
had hung nine on ``clock_tapbuf_north_0`` in `grt_apb_strip
<grt_apb_strip.rst>`_. Run 7 added a step to ``flow/cts_repair.tcl`` that
splits the loads of such a tap by position between two sg13g2_buf_16, so that
every branch gets the same extra stage. It split that tap and passed
sign-off's three checks with +0.636 ns of setup (table below), but its
overflow of 407 tracks is within the scatter of run 2's 419, and it read +0.60
ns at global routing, under the +0.68 ns. The padding and the split were
therefore not kept. Both are small, and worth another look together with the
encoder's place.

Run 2's apb_clk tree has 75 buffers, 64 of them in the strip, 16 mm of
wire, 1.16 to 1.18 ns of latency and 21 ps of skew, and its slowest edge at a
register takes 72 ps. The excerpts are in ``tools/logs/grt_hot_spots.txt``.

Run 2 is not in the flow of release 1.0. It came while the release layout's
whole sign-off, its clean rebuild and the kit's extra DRC rules were under
way, and taking it would have meant all of those again, with Rev B rebuilt on
the new Rev A, in more time than remained. It is the first change for the
next full-mask revision, since Rev B, a metal-only change, cannot move a
clock buffer. The change, against the flow of release 1.0, is at the end of
this record.

.. image:: images/grt_hot_spots_after.png
   :width: 600
   :alt: Run 2: no gcell over capacity at the APB strip; the west column
         beside bank 2, S2 at the first channel and S1 remain

Results
-------

``make check-spares`` built runs 2 and 7 on to the final layout (detailed
routing, fill and the final report, no GDS), and sign-off ran its slack,
clocks and electrical checks alone on each (``--only
slack,clocks,electrical``). The sign-off figures of the layout before are
those of the whole run of `release_1_0 <release_1_0.rst>`__.

==========================================  ================  ================  ================
                                            Before            Run 2             Run 7
==========================================  ================  ================  ================
overflow at global routing, tracks          465               419               407
setup WNS at global routing                 +0.73 ns          +0.71 ns          +0.60 ns
instances at global routing                 89,001            88,195            87,939
apb_clk tree buffers                        555               75                74
apb_clk tree wire                           256 mm            16 mm             16 mm
apb_clk latency (tree builder)              2.0 to 2.16 ns    1.16 to 1.18 ns   1.10 to 1.11 ns
apb_clk skew (tree builder)                 164 ps            21 ps             17 ps
router violations, first pass and end       5,811, 0          5,467, 0          5,577, 0
routed wire length                          9.71 m            9.46 m            9.47 m
setup WNS, flow's final report              +0.78 ns          +0.74 ns          +0.69 ns
worst hold slack, flow's final report       +0.13 ns          +0.14 ns          +0.13 ns
slew, load and fanout misses                0                 0                 0
design area, final report                   7.373 mm2         7.357 mm2         7.363 mm2
setup slack, sign-off                       +0.450 ns         +0.375 ns         +0.636 ns
hold slack, sign-off                        +0.148 ns         +0.145 ns         +0.132 ns
sign-off slack, clocks, electrical          pass              pass              pass
``make check-floorplan``                    pass              pass              pass
``make check-spares``                       pass              pass, 1.88%,      pass, 1.87%,
                                                              within 92.5 um    within 92.2 um
==========================================  ================  ================  ================

TNS was 0.00 throughout. Run 2 places every cell as before, because its change
acts at the clock tree, so its floorplan check reads the same placed DEF. The
worst setup path at sign-off is the BIST read-back from
``u_bist.sel_capture[3]`` to ``u_bist.bist_dout[27]`` in run 2, and
``u_bitx.grant[0]`` to ``u_bitx.transit_valid`` before and in run 7 (+0.685 ns
in run 2). In run 2 apb_clk reaches its registers at 1.05 ns at the slow
corner. ``make check-clock`` on run 2's extraction gave 2.186 ns of insertion
delay and 0.363 ns of skew for core_clk.

Router settings and two floorplan changes
-----------------------------------------

Later probes asked whether the overflow is a shortage of tracks or of the
capacity that the layer adjustments hold back, and tried two floorplan
changes. Probes 8 to 10 ran the global router alone, at 4 threads, on the clock
tree database of the release layout or of run 2, with no repair after it, so
their overflow is the router's first result (424 and 398 tracks where the
flow's step, with its repair, ends at 465 and 419). Run 11 is run 2 with soft
placement blockages in S2's middle rows on both sides of the first channel
(x 1,000 to 1,154 and 1,294 to 1,400 um), taken through the flow to global
routing, as is run 12 (below).

========  ==================================  ===========  ========  ===========================
Run       Change                              Database     Overflow  Tightest area against what
                                                                     detailed routing can fill
========  ==================================  ===========  ========  ===========================
8         30 rounds (the flow's setting)      release      424       104%, APB strip west end
8         50 rounds, the router's default     release      788       106%, APB strip west end
8         100 rounds                          release      788       106%, APB strip west end
9         routability estimate                release      --        107%, APB strip west end;
                                                                     will route
10        adjustments as the flow             run 2        398       100%, west column
10        Metal2 0.50, Metal3 0.30            run 2        172       104%, west column
10        and Metal4, Metal5 0.10             run 2        87        107%, west column
11        soft blockages at the S2 mouth      run 2 flow   9,290     not kept
12        west column 55% of the spare width  run 2 flow   249       105%, west column
========  ==================================  ===========  ========  ===========================

The router stops its rounds as soon as no gcell edge is short of real
tracks, and every overflowing edge still has free tracks, so more rounds do
not help (probe 8). What remains is demand over the adjusted capacity, one or
two tracks an edge at about 400 edges. The router's own estimate of what
detailed routing can fill put the release layout's tightest area at the APB
strip's west end (104 to 107%), and with run 2's clock tree the tightest is
the west column at 100%, with no area above it.

Lower adjustments (probe 10) cut the overflow to 87 tracks, but the router
then packed the west column tighter. Its tightest area rose from 100 to 107%
of what detailed routing can fill, and 0.3% of the die went over 100%. The
held-back capacity is real room for the detailed router there, not slack,
so the adjustments were not lowered.

Run 11 took S2's overflow at the mouth from 120 to 69 tracks, but the new
blockages changed the global placement. The placer moved logic into S1 and
the west column at y = 1,600 um, and the overflow rose to 9,290 tracks
(5,444 in S1), with setup +0.67 ns and hold +0.15 ns at global routing. As
with the encoder's regions, a change of the floorplan near the hot spots
reshuffles the placement, and the gain at the mouth is lost elsewhere.

Run 12 is run 2 with the west column given 55% of the width that the four
macro columns and their channels leave, in place of 48%, so that it grows
from 329 to 377 um and the east column shrinks by as much. Overflow fell to
249 tracks: 117 in the west column, 89 in S2 by the first channel and 43
elsewhere. The encoder stayed in the west column beside bank 2, its tightest
area at 105% of what detailed routing can fill, and setup at global routing
fell to +0.61 ns (+0.71 ns in run 2). It is the lowest overflow so far, but
it moves every macro and was taken no further than global routing.

Where the units sit explains S2's share. In the release layout the median
cell of ``u_ilv.u_pack`` lies at (239, 699) um, in S1's west end, while
the banks' capture registers it reads lie in S2 at x = 470 to 1,900 um and
the bit extractor it feeds at the east end of S1 (x = 4,049 um). The write
merge sits in S2's west half (x = 370 to 1,060 um), so its writes to banks 1
and 3 cross the mouth, and ``u_bist`` sits in the north strip above the first
channel (x = 1,360 um), so its bus to the banks comes down that channel.
Those placements follow from the netlist's pull and were not constrained.

What is left needs less demand where the hot spots are. The west column's
share comes from the RS encoder's eight constant maps of 32 feedback bits to
128 remainder bits, selected by R, packed into a column about 330 um wide,
and S2's from the banks' read and write streams and the BIST bus through the
first channel's mouth. Neither has a fix in the router settings, and a wider
column took only 15 of the west column's tracks. A change of the encoder's
update structure (RTL), or a macro placement that gives S2 more height at the
first channel, is what remains, both for a full-mask revision.

What failed or was not run
--------------------------

Overflow is not near zero: 419 tracks remain, in the west column beside bank 2
(132), in S2 at the first channel (145) and in S1 (142), and detailed routing
cleared them. The west column and S2 moved by 20 to 180 tracks between runs
that did not touch them (the probe and run 2), so a change of that size there
is not a result.

The encoder's place depends on the placer's seed. With seed 2 the flow as it
stands overflows by about 1,000 tracks beside bank 0, with seed 3 by 425 in
the west column beside bank 2, and no region held it beside bank 2 without
spreading it.

For S2, only the soft blockages of run 11 were tried. Moving load off that
street needs a change of the macro placement or of the BIST bus.

GDS, a whole sign-off run, the equivalence check, the scan and X
simulations and the hook check were not run on runs 2 and 7. Sign-off ran its
slack, clocks and electrical checks only, on runs 2, 3 and 7. Runs 1, 4 to 6
and the seed runs stopped at global routing, and their floorplan and spare
checks were not run (run 3 passed both). Rev B's layout was not built again.

The change of run 2
-------------------

.. code-block:: diff

   diff --git a/flow/apb_strip.tcl b/flow/apb_strip.tcl
   index 70e659d..52c918c 100644
   --- a/flow/apb_strip.tcl
   +++ b/flow/apb_strip.tcl
   @@ -8,6 +8,23 @@

    proc join_apb_strip {} {
      set block [ord::get_db_block]
   +
   +  # Strip taken away for the clock tree (clock_trunk.tcl), put back with its
   +  # box and members, so that the tree's buffers in it join below
   +  if {[info exists ::apb_strip_box] && [$block findRegion apb_logic] eq "NULL"} {
   +    set region [odb::dbRegion_create $block apb_logic]
   +    $region setRegionType EXCLUSIVE
   +    odb::dbBox_create $region {*}$::apb_strip_box
   +    set group [odb::dbGroup_create $region apb_logic]
   +    foreach name $::apb_strip_members {
   +      set inst [$block findInst $name]
   +      if {$inst ne "NULL"} {
   +        $group addInst $inst
   +      }
   +    }
   +    puts "regions: APB strip put back with [llength [$group getInsts]] of its [llength $::apb_strip_members] cells"
   +  }
   +
      set group [$block findGroup apb_logic]
      set region [$block findRegion apb_logic]
      if {$group eq "NULL" || $region eq "NULL"} {
   diff --git a/flow/clock_trunk.tcl b/flow/clock_trunk.tcl
   index de5e2c4..4efb9a6 100644
   --- a/flow/clock_trunk.tcl
   +++ b/flow/clock_trunk.tcl
   @@ -158,3 +158,16 @@ if {[info exists ::env(NET_LAYERS_TCL)]} {
    set tap_nets [lmap {node tap} $taps { [lindex $tap 2] getName }]
    lappend tap_nets [[[$block findBTerm apb_clk] getNet] getName]
    set ::env(CTS_ARGS) [list -clk_nets $tap_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew 0.4]
   +
   +# APB strip opened to the apb_clk tree
   +# The tree builder puts no cell into a region whose group it is not in, and
   +# the keep-out lies south of the strip, so it placed every apb_clk buffer in
   +# the corridor and above bank 3, far from the registers, and their nets
   +# crowded the strip's west end. The region is taken away while the tree is
   +# built, and the next legalization puts it back (apb_strip.tcl).
   +set strip [$block findRegion apb_logic]
   +set strip_box [lindex [$strip getBoundaries] 0]
   +set ::apb_strip_box [list [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]
   +set ::apb_strip_members [lmap inst [[$block findGroup apb_logic] getInsts] { $inst getName }]
   +odb::dbGroup_destroy [$block findGroup apb_logic]
   +odb::dbRegion_destroy $strip
