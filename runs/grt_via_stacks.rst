Global routing: the grid's via stacks and the apb_clk tree
==========================================================

Release 1.1's Rev A keeps the base layout of release 1.0 and leaves 465
tracks over the adjusted capacity at global routing
(`grt_hot_spots <grt_hot_spots.rst>`_). Any change that reached the placer
has moved the RS encoder or whole units and traded one hot spot for a larger
one, so this record first looks for causes that act after placement, and then
tries once more to place the fixed RTL afresh.

Cause: via stacks under the straps
----------------------------------

The core grid joins the Metal1 rails to the TopMetal1 straps (5 um wide, a
pair every 75.6 um) by via stacks on Via1 to Via4. pdngen made each stack as
wide as its strap, twelve cuts (``via1_2_5000_440_1_12`` and its three
siblings in the DEF), with Metal2 to Metal5 pads of the same width. A strap
takes a stack at every second rail, 7.56 um apart, so the ten Metal2 and
Metal4 tracks under it are cut every 7.56 um and serve no wire that runs
north and south. That is 10 um in every 75.6 um, about 13% of the vertical
tracks over the whole core, and the west column and S2 overflow on exactly
those layers. A stack carries a few microamperes, so two cuts are ample.

Cause: the apb_clk tree
-----------------------

The tree builder put none of its buffers into the APB strip's exclusive
region, and the 555 buffers crowded the strip's west end. Run 2 of
`grt_hot_spots <grt_hot_spots.rst>`_ opens the strip while the tree is built
and puts it back at the next legalization (75 buffers).

Probes
------

``scripts/grt_probe.tcl`` runs the global router alone on a clock-tree
database, with the flow's adjustments, 30 rounds and no repair, so its
figures are the router's first result. ``GRID=routing`` builds the grid with
two-cut stacks (``flow/pdn.tcl`` with ``::routing_grid``). The first rows
use release 1.0's clock-tree database, the others the one with the strip
opened. The areas are those of `grt_hot_spots <grt_hot_spots.rst>`_.

=====  ============  =======  ========  ====  ======  ===  =====  ========
Probe  Clock tree    Stacks   Overflow  APB   West    S2   Else-  Vertical
                                        west  column       where
=====  ============  =======  ========  ====  ======  ===  =====  ========
p1     release 1.0   12 cuts  488       138   131     94   125    262
p2     release 1.0   2 cuts   138       54    9       49   26     18
p3     release 1.0   1 cut    160       --    --      --   --     --
p4     strip opened  12 cuts  323       0     108     122  93     197
p5     strip opened  2 cuts   145       0     0       92   53     5
=====  ============  =======  ========  ====  ======  ===  =====  ========

With two cuts the global router's Metal2 resource grows from 745,778 to
842,725 and vertical overflow all but disappears. What remains is horizontal,
in S2 at the first channel and in S1. Further probes on the opened tree with
two-cut stacks, each with a grid script of its own: straps every 113.4,
151.2 and 302.4 um gave 114, 98 and 98 tracks, and every 151.2 um shifted by
half a pitch 114; at 151.2 um, Metal3's adjustment cut from 0.35 to 0.30 gave
64, and Metal5's from 0.15 to 0.10 as well 59. Fewer straps change the
block's supply pins and raise the drop, and lower adjustments hand the
global router tracks that the detailed router keeps for pin access; none of
them reached zero, so none was taken.

Runs
----

Each run went through the flow to global routing at 8 threads. Overflow is
the global-route step's last figure, after its repair, and setup its worst
slack at the slow corner. "rtl/" is the netlist of the fixed RTL,
"release 1.0" that of release 1.0's RTL, which the base layout is built from.

====  ===========  ==========================================  ========  =======  =======================
Run   Netlist      Change                                      Overflow  Setup    Placement
                                                                         (ns)
====  ===========  ==========================================  ========  =======  =======================
1     release 1.0  strip opened, two-cut stacks built before   135       +0.747   as release 1.0
                   global routing
2     release 1.0  strip opened, two-cut stacks from the       366       +0.658   RS encoder beside bank 0
                   floorplan
3     release 1.0  2, with the placer's Metal2 and Metal4      1,340     +0.642   RS encoder beside bank 0
                   adjustments raised to 0.70 and 0.26
4     rtl/         strip opened                                10,680    +0.775   packer east
5     rtl/         strip opened, two-cut stacks from the       4,778     +0.501   packer east
                   floorplan
5s2   rtl/         5, placer seed 2                            5,333     +0.669   packer east
5s3   rtl/         5, placer seed 3                            4,100     +0.633   packer east
5s4   rtl/         5, placer seed 4                            5,219     +0.709   packer east
6     rtl/         5, placement not timing-driven              3,967     +0.252   packer east
7     rtl/         5, ``-skip_register_spreading``             4,778     +0.501   as 5
8     rtl/         5, packer registers in a region at the      failed    --       --
                   west end of S1
9     rtl/         5, each table reader's registers in a       failed    --       --
                   region between its macros
====  ===========  ==========================================  ========  =======  =======================

Run 1 places every cell as release 1.0 did: its placed DEF is the same file
(SHA-256 ``3c90aa43...``), because the placer still sees the floorplan's
grid. From the clock tree on it differs: the new apb_clk tree changes the
repair after the tree, and legalization then shifts cells by 2.9 um at the
median, as the tree stage did in release 1.0. Building the two-cut stacks
at the floorplan (run 2) changed what the placer's routability model saw, and
the placer moved the RS encoder beside bank 0 and count 0, where its wires
overflowed the west column again (about 100 tracks at y = 1,800 um). Asking
the placer to plan with fewer vertical tracks (run 3) made that worse.

The fixed RTL placed afresh (runs 4 to 7) lands in another arrangement. The
chunk packer goes to the east end of S1 beside the bit extractor, and the
sequencer goes to the west end, drawing all four table readers' word queues
with it, away from their macros. In run 5, at least 217 of the 944 nets that
cross x = 2,500 um in S1 on Metal3 and Metal5 lead to the count and order
macros of lines 1 to 3. Release 1.0's RTL places the packer at the west end
of S1 and the sequencer at the east end. Three other seeds and a placement
without timing gave the same arrangement, so it follows from the netlist,
whose only change is the chunk-grant fix, not from one draw. Holding the
packer (run 8) or the table readers (run 9) in regions upset the whole
placement (the global placer ended run 8 at -4,248 ns of TNS), and global
routing stopped with 195,316 and 130,750 tracks over. The fixed RTL
therefore keeps its place as a graft on the base layout.

Result
------

The flow takes run 1: ``flow/apb_strip.tcl`` and ``flow/clock_trunk.tcl``
open the strip to the tree, and ``flow/route_capacity.tcl`` builds the grid
again with two-cut stacks before the first global route and checks that
every shape of VDD and VSS is connected (``check_power_grid``). With 2,000
of VDD's rail stacks removed from a routed database, that check stopped with
PSM-0069 (174 parts cut off, 12,974 cell pins). In the final DEF the stacks
use the two-cut vias ``via1_2`` to ``via4_5`` and ``via5_6_5000_440_1_2``
(TopVia1, two cuts); the twelve-cut definitions stay in its via list,
unused. The APB strip holds 64 of the apb_clk tree's 75 buffers and no
core_clk tree cell.

The graft, Rev B's change and ``make reva-overflow`` source the same file on
routed databases. They find the two-cut stacks and leave the grid alone. In
the first build of this flow they built it again there too, with the same
shapes: with and without that guard the base, Rev A and Rev B final DEFs
were byte for byte the same (``f4ace469...``, ``a616aa80...`` and
``01e0fe9a...``). Of the 135 tracks
left, 63 lie in S2 at the first channel, 20 in the west column beside bank 2,
25 in S1 at the west edge of column 2 and 27 in small groups. ``make
reva-overflow``, which routes the final databases afresh with every signal
wire removed, gave 126 tracks for the base layout and 132 for Rev A with the
graft, against 452 and 485 for release 1.1 (runs/reva_grant_eco.rst). Its
router estimate puts the tightest area at 102% of what detailed routing can
fill, with none of the die above 100%.

.. image:: images/grt_via_stacks_after.png
   :width: 600
   :alt: Run 1: gcells over capacity in S2 at the first channel, in S1 at the
         west edge of column 2 and in the west column beside bank 2

Before the whole sign-off run, sign-off's slack, clocks, electrical, IR and
routing checks (``--only``) passed on Rev A of this flow: setup +0.328 ns at
the slow corner, hold +0.151 ns at the fast one, IR drop 0.143%, clock
latency 1.945 ns mean and skew 0.292 ns. On Rev B, built on it, the same
checks and the frozen check passed. The whole run is
`release_1_2 <release_1_2.rst>`_.

What failed or was not run
--------------------------

Overflow is not zero. S2 at the first channel carries the banks' capture
data, the write merge's stores and the BIST bus through the street's mouth,
and S1's hot spot is the table traffic at the second channel; both need less
demand there, from a macro placement or a change of the BIST bus, and each
such change reaches the placer. The fixed RTL could not be placed afresh
without the packer and sequencer moving, and regions made it worse, so a
placement that holds units without regions is still to be found. The one-cut
probe was run on release 1.0's tree only. The probes of other strap pitches
and adjustments used grid scripts that are not committed; their settings are
given above.
