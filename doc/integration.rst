=============================
Umnak-TXENC integration notes
=============================

``txenc`` is one flat hard block in IHP SG13G2: a four-line VDSL2 transmit
encoder with twelve 2048x64 SRAM macros, on a die of 4,224.96 x 3,175.2 um.
The line card chip carries four copies. We hand it over in two revisions.
Rev A is the full layout. Rev B is a metal-only change of Rev A that drops the
idle cycle between lines and adds the SYNC_EARLY flags, built from spare
cells that Rev A already holds. Both revisions have the same outline, pins,
placement, clock tree and supply pins, so one chip floorplan serves either.

These notes give what the chip team needs to place, connect, time and test a
copy of either revision. The function, the floorplan and the clocking are in
the specification, and every port and register of both revisions is in the
interface description.


Revisions and status
====================

.. list-table::
   :header-rows: 1
   :widths: 10 40 18 16 16

   * - Revision
     - What it is
     - Built by
     - Sign-off configuration
     - Views
   * - Rev A
     - ``rtl/`` synthesized, placed and routed to GDS
     - ``make gds``
     - ``signoff/txenc.toml``
     - ``make views-reva``
   * - Rev B
     - Rev A's routed database with 29 spare cells wired into the function,
       rerouted on the changed nets only
     - ``make revb-layout``
     - ``signoff/txenc_revb.toml``
     - ``make views-revb``

Both revisions of release 1.6 are signed off (runs/release_1_6.rst).
``make signoff`` builds both from a clean checkout, runs the sign-off
command on each with the same locked limits, and then runs the project's own
checks on each. Rev B's configuration adds its own targets (a symbol of at
most 16,384 cycles, and no cell added, removed, resized or moved) and a
frozen table that holds it to Rev A's final layout. In a fresh clone ``make signoff``
gave SIGNOFF PASS for both (runs/release_1_6.rst), Rev A with 29 checks
passed and Rev B with 30, the frozen table included, and every own check of
each passed.

Release 1.6 has release 1.5's layouts: its RTL changes only at four tones a
cycle, the width that the RTL keeps and the layout does not build, where it
deepens the chunk packers and the bit extractor's queue (design review,
finding 41). Release 1.5 was a full-mask revision of both revisions. It
mended a staged turn that lost a cycle when its line's framer had paused
between beats (finding 40). Release 1.4 had mended a stopped framer whose
last bytes lay inside a 64-bit chunk, which stalled every line (finding 39),
and release 1.3 eight defects of the RTL of releases 1.0 to 1.2 (findings 31
to 38): the QAM points of odd bit counts and the trellis code, which now
follow G.993.2, a stopped framer whose data ended on a chunk boundary, the
ring's write limit at K = 4, a CTRL write during BIST, the pairing of APB
read answers after an APB reset, and the table macros' controls at a core
reset. Rev A is placed and routed afresh from the mended RTL, and its Rev B
is the metal-only change of that layout. Parts built from an earlier
release keep the defects mended since, and parts built from release 1.0
also need the software workaround of the interface description (Erratum of
release 1.0). The open items are listed in ``signoff/pending`` and at the
end of these notes.

.. list-table:: Final layouts of release 1.5, also release 1.6's, runs/release_1_5.rst
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Limit
     - Rev A
     - Rev B
   * - Setup WNS, slow corner, worst mode
     - at least 0
     - +0.322 ns, func
     - +0.322 ns, func
   * - Hold WNS, fast corner, worst mode
     - at least 0
     - +0.138 ns, func
     - +0.138 ns, func
   * - core_clk insertion delay, sign-off's clocks check, mean over the
       register clock pins
     - 3.0 ns
     - 1.914 ns
     - 1.914 ns
   * - core_clk skew, sign-off's clocks check
     - 0.6 ns
     - 0.282 ns
     - 0.282 ns
   * - core_clk latest arrival and skew over register and SRAM clock pins,
       ``make check-clock``
     - 3.0 and 0.6 ns
     - 2.151 and 0.385 ns
     - 2.151 and 0.385 ns
   * - Static IR drop, VDD and VSS
     - 3% of the supply on each rail
     - 0.166% and 0.167%
     - 0.166% and 0.167%
   * - Power of the final netlist on the bench's workload
     - none
     - 70.8 mW
     - 70.8 mW
   * - Spare cells, share of the cell area and farthest cell from a spare of
       some kind, ``make check-spares``
     - about 2%, 100 um
     - 1.84%, 92.1 um (INV0 and NAND2)
     - Rev A's cells, each in its place
   * - Placement and layers below Metal1 against Rev A,
       ``make check-base-layers``
     - identical
     - the reference
     - identical: pass, and sign-off's frozen base layers, placement and clock tree pass


Hand-off views
==============

``make views`` writes the hand-off files of both revisions, each into a
folder of its own: ``build/txenc/views/reva`` (``make views-reva``) and
``build/txenc/views/revb`` (``make views-revb``). It builds either final
layout first where it is missing. Both folders hold the same files, written
by the same steps. The layout commands are in ``flow/views.tcl``, one session
per step, and the spare map comes from ``scripts/spare_map.py``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - File
     - Contents
     - How it is made
     - Limits
   * - ``txenc.gds``
     - The final layout with the kit's cells and the SRAM macros merged
     - Copied from the flow's GDS. Rev B's is merged in the same way, with
       Rev A's fill cells.
     - None beyond the open items of the layout
   * - ``txenc.lef``
     - Abstract of 4,224.96 x 3,175.2 um. The 504 signal pins lie on the
       die edge on Metal2 and Metal3, each with its antenna figures, and VDD
       and VSS are the TopMetal1 straps.
     - ``write_abstract_lef -bloat_occupied_layers``
     - Metal1 to TopMetal1 are obstructed over the whole die, so the chip
       routes around the block, reaches signal pins only at the edge and
       joins the supply from TopMetal2.
   * - ``txenc.v``
     - Gate netlist of logic cells, tie cells, spare cells, the 12 macros
       and the router's antenna diodes
     - ``write_verilog`` of the final database without fill and decap cells
     - No supply ports or connections, so a netlist for LVS needs VDD and
       VSS added. We keep the antenna diodes because the parasitics and the
       GDS hold them.
   * - ``txenc_nom.spef``
     - Parasitics of every signal net at nominal interconnect, couplings
       kept
     - ``extract_parasitics`` with the platform's rule file
     - Serves the read-back of the netlist and constraints. Timing at a
       corner should use sign-off's extraction of that corner (see below).
   * - ``txenc_func.sdc``, ``txenc_shift.sdc``
     - The constraints of each mode in plain SDC
     - The mode's file from ``flow/`` read on the final database with the
       tree propagated, the nominal parasitics and all three corners, then
       ``write_sdc``. The library name is taken off the driver lines, so that
       any corner's Liberty serves.
     - Port delays refer to a register clock pin inside the block
       (``-reference_pin``), the one nearest the mean arrival at all three
       corners, so they apply with the netlist and not with the timing
       model. The reasons for the exceptions stay in ``flow/``.
   * - ``txenc_slow.lib``, ``txenc_typ.lib``, ``txenc_fast.lib``
     - Timing model, one cell ``txenc``: setup and hold at the clocked
       inputs, clock to output, clock tree delays, pin loads and limits
     - ``write_timing_model`` in a session of its own for each corner, with
       only that corner's Liberty, from ``txenc_func.sdc`` without
       ``set_driving_cell``, with the propagated tree, sign-off's
       parasitics of that corner, no clock source latency and no derate
     - Functional mode only, so scan shift paths are not modelled. The chip
       applies its own 5% derate to the arcs as to any cell.
   * - ``txenc_spares.csv``
     - One row per spare cell, with its place, clock, scan chain position
       and, in Rev B, whether the change uses it
     - ``scripts/spare_map.py`` from the final DEF, the netlist and the
       chain ends that the stitching logged
     - See Spare cells

The timing models are written at the kit's three corners. The macros have
views at their own corners, and the fast one is the kit's only fast view of
the macro.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Standard cells
     - SRAM macros
   * - ``txenc_slow.lib``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
   * - ``txenc_typ.lib``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
   * - ``txenc_fast.lib``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C

Writing each model with only its own corner loaded keeps each view's
clock-to-output its own, which the chip needs for hold. The models have no
arcs at scan_en and scan_mode, which the functional mode holds at 0, nor at
the 68 outputs of tone slots 2 and 3 (``pc_tone[51:26]``,
``pc_tone_valid[3:2]``, ``pc_x[39:20]``, ``pc_y[39:20]``), which are constant
at the built width of two tones a cycle. The writer leaves out exceptions
with ``-to``, which here are only the bounds of the APB crossing inside the
block.

The platform has a single extraction rule file, which the kit's own
configuration files as nominal interconnect. Sign-off extracts each corner itself, at maximum interconnect
for the slow corner and minimum for the fast one, with the via resistances
of the technology LEF. It writes ``slow_1p08V_125C.spef``,
``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef`` into ``parasitics/`` of
its output folder, ``build/signoff/txenc/`` for Rev A and
``build/signoff/txenc_revb/`` for Rev B. Those are the parasitics that the
sign-off figures rest on, and a flat timing run of the chip should read the
corner's file with ``txenc.v``. ``make views`` copies them into each
revision's folder as ``txenc_slow_1p08V_125C.spef``,
``txenc_typ_1p20V_25C.spef`` and ``txenc_fast_1p32V_m40C.spef``, and fails
if they are older than the final layout. Each timing model is written from
its corner's file. No run has read them with ``txenc.v`` outside sign-off
and the model writer. Setup at slow and hold at fast can read somewhat
better with ``txenc_nom.spef`` than with them.

Read-back
---------

``make views`` reads its own results back, and each step fails on a miss:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Must hold
   * - Abstract read beside the database
     - Size equal to the die, signal pins equal to the block's ports in
       name and shape, VDD and VSS on TopMetal1 alone
   * - Each model read by the timer
     - The cell ``txenc`` is there, and every clock-to-output table at its
       first point is slower at slow than at typical, and at typical than at
       fast
   * - Netlist, nominal parasitics and each mode's plain SDC with the kit's
       Liberty at slow and fast, without the sign-off command's procedures
     - Every file reads, and the worst setup and hold slack of each corner
       are printed
   * - Spare map
     - Every spare cell matches its kind, and the chains traced through the
       netlist match the lengths and ends that the stitching logged

``make views`` ran on both final layouts of release 1.5 under ``make
signoff`` (runs/release_1_5.rst). The read-back of each revision's views
gave, in the func mode, +0.813 ns setup at the slow corner and +0.127 ns hold
at the fast one, and in the shift mode +15.682 ns (Rev B +15.680 ns) and
+0.127 ns, with no arc out of order across the corners; the figures rest on
the layout tool's nominal
extraction, not on sign-off's. Three of the checks were seen
to fail on the first build of the views (runs/views_first.rst): the spare
map on a DEF whose spare holds the wrong cell
(``tests/cases/spare_map_bad.def``, an AOI21 spare holding an OAI21) and on
one with no spares, the model check on a slow view renamed as the fast one,
and the constraint read-back on a copy that still called a sign-off
procedure. These were run by hand. The abstract check fails on four bad
abstracts (``make views-abstract-cases``, run by ``make signoff``). Not run
on either revision: a chip-level trial that
routes around the abstract, timing of the models against the flat netlist,
LVS of ``txenc.v`` against the GDS, and sign-off on the views themselves.

Rev B against Rev A
-------------------

Rev B's views differ from Rev A's only where the metal change reaches:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Rev B against Rev A
   * - ``txenc.gds``
     - Every layer other than Metal1 to TopMetal2 and the vias from Via1 up
       is the same, and every cell keeps its master, place and orientation
       (``make check-base-layers``). Metal1 and above differ on the changed
       nets only.
   * - ``txenc.v``
     - The same instances. The 29 spare cells of the change are connected
       into the function (see Rev B), the output nets of the four flag flops
       are named ``u_regs.sync_early[l]``, and the four
       ``u_regs.gen_hook[l].u_hook.u_tie`` cells drive nothing.
   * - ``txenc_nom.spef``
     - The same, but for the changed nets
   * - ``txenc.lef``
     - The same outline, pins and pin order, which Rev B's frozen table
       holds, and the same obstructions
   * - ``txenc_func.sdc``, ``txenc_shift.sdc``
     - Written from the same mode files on the same clock tree, so the port
       delays refer to the same register clock pin
   * - Timing models
     - Can differ only through the changed nets. The changed paths that
       runs/revb_eco.rst lists all run from a register to a register inside
       the block, so no port arc passes a changed net, and the arcs should
       equal Rev A's.
   * - ``txenc_spares.csv``
     - The same cells, places, clocks and chain positions. Rev B's marks the
       cells that the change uses in the column ``used``.

The two folders of the final run were compared file by file: ``txenc.lef``
is the same byte for byte, and the timing models differ in table values
only (about 5,300 of 32,000 lines of each), from the rerouted nets. The
arcs named in the arc check are the same to the picosecond.


Pins
====

All signal pins lie on the die edge. Pins on the east and west edges are on
Metal3, and pins on the north and south edges on Metal2, at least two
tracks apart. ``flow/pins.tcl`` takes the street bounds from the placed
macros, so the ranges below follow the macros. The sides are those of the
specification's pin table.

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

That is 504 signal pins. The framer pins had drifted north along the west
edge, to y = 2,240 to 2,950 um, and drew the input unit toward the west
column beside interleaver bank 2, where global routing overflows. Holding
them between S1 and S2 took that overflow from 1,459 to 975 tracks
(runs/grt_west_column.rst, run 4). The chip's framer wiring should reach the
west edge in that range.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 14 26

   * - Clock
     - Pin
     - Functional
     - Shift
     - Uncertainty, setup and hold
   * - core_clk
     - Metal2 at (25, 0) um, south edge at the south-west corner
     - 11.428 ns (87.5 MHz)
     - 40 ns
     - 0.35 and 0.05 ns
   * - apb_clk
     - Metal2 on the north edge, among the APB pins east of x = 2,148 um
     - 20 ns (50 MHz)
     - 40 ns
     - 0.60 and 0.05 ns

The two clocks are asynchronous. The only paths between them are the APB
crossing (a Gray-pointer FIFO and a request and acknowledge handshake), which
the constraints bound to one core_clk period with no hold check.

core_clk should come from the chip's clock input pad next to the south-west
corner. The block's insertion delay from the core_clk pin is limited to
3.0 ns and its skew to 0.6 ns, so that the four encoders match. The tree is a
trunk of sg13g2_buf_16 repeaters along the west column and the streets, with
the tree builder below its ten taps (see the specification, section Clock
tree). Rev B keeps the tree as it is, since the spare flops that it takes
were on clock leaves already.

The figures below are those of release 1.5's Rev A (runs/release_1_5.rst).
The two checks count different things. Sign-off takes the mean arrival and
the skew over the register clock pins. ``make check-clock`` takes the latest
arrival over the register and SRAM clock pins, with the 5% late derate, on
the parasitics that sign-off extracted at the slow corner. Each register's
arrival in the script is 1.05 times sign-off's, so the two agree.

.. list-table:: core_clk, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measurement
     - Insertion delay
     - Skew
     - Run
   * - Sign-off's clocks check, register clock pins
     - 1.914 ns, mean
     - 0.282 ns
     - runs/release_1_5.rst
   * - ``make check-clock``, register and SRAM clock pins
     - 2.151 ns, latest
     - 0.385 ns
     - runs/release_1_5.rst

The SRAM clock pins arrive earliest (1.766 ns at interleaver bank 1),
which is why the script's skew is the larger; over the registers alone it
gives 0.296 ns. Rev B's figures are within 1 ps of these, since its tree is Rev A's. The chip
should take the block's latency from its timing models rather than from
these figures or the plan's estimate of 2.4 ns. The slow model of Rev A
gives a core_clk clock tree path of 1.991 ns at most and 1.585 ns at least
(1.339 and 1.038 ns typical, 0.960 and 0.711 ns fast), and Rev B's within
1 ps of it.


Ports, budgets and constraints
==============================

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the block's port registers. The minimum delay is 0 on every
clocked port. Every input is driven by an sg13g2_buf_4 and every output sees
10 fF. The budgets are the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Ports
     - Side
     - Clock
     - Func
     - Shift
     - Direction
   * - ``fr_valid``, ``fr_line``, ``fr_data``, ``fr_first``
     - West
     - core_clk
     - 4.6 ns
     - 4.6 ns
     - in
   * - ``fr_ready``
     - West
     - core_clk
     - 4.6 ns
     - 4.6 ns
     - out
   * - ``st_strobe``, ``st_sync``
     - North
     - core_clk
     - 5.1 ns
     - 5.1 ns
     - in
   * - ``pc_*`` outputs
     - East
     - core_clk
     - 5.7 ns
     - 5.7 ns
     - out
   * - ``pc_ready``
     - East
     - core_clk
     - 5.7 ns
     - 5.7 ns
     - in
   * - ``apb_p*``
     - North
     - apb_clk
     - 8.0 ns
     - 8.0 ns
     - in and out
   * - ``bist_*``
     - North
     - core_clk
     - 5.714 ns
     - 20 ns
     - in and out
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - core_clk
     - 5.714 ns
     - 20 ns
     - in and out
   * - ``scan_in[8]``, ``scan_out[8]``
     - South
     - apb_clk
     - 10 ns
     - 20 ns
     - in and out
   * - core_rst_n, apb_rst_n
     - South
     - none
     - one period
     - one period
     - in
   * - scan_en, scan_mode
     - South
     - none
     - held at 0
     - held at 1
     - in

There is one constraint file per mode, and both revisions use the same two.
Both files have the same structure: clocks and uncertainty, the test inputs
held by case analysis, 5% early and late derates on cells and nets, drivers
and loads, the port budgets by interface, and the exceptions.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Mode
   * - ``flow/txenc_func.sdc``
     - Functional. scan_en and scan_mode at 0, clocks at 11.428 and 20 ns.
   * - ``flow/txenc_shift.sdc``
     - Scan shift. scan_en and scan_mode at 1, both clocks at 40 ns, the
       test ports at half the shift period and the functional budgets as in
       func.

The exceptions are the same in both files, with the period of the mode. The
reset inputs have a maximum delay of one period to the first synchronizer
stages and no hold check, because both resets assert asynchronously and
release through synchronizers. The APB crossing has a maximum delay of one
core_clk period each way and no hold check. Both files source the sign-off
command's Tcl procedures (``/opt/signoff/sdc.tcl``) to refer the budgets to
the mean clock arrival. A chip-level run therefore needs that file, or it
takes the plain SDC of the views, in which the procedures are resolved
against the built tree.


Supply
======

The block has two supply nets, VDD and VSS, at the core supply (1.2 V
nominal, 1.08 V at the slow corner). The macros' VDD! and VDDARRAY! join VDD
and their VSS! joins VSS. There is no ring and no second supply. The grid is
the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - As built
   * - Supply pins
     - The TopMetal1 straps, north-south over the whole core, 5.0 um wide.
       Their centres lie at x = 34.26 um (VSS) and 59.26 um (VDD) and then
       every 75.6 um across the die.
   * - Cell rails
     - Metal1, joined to the TopMetal1 straps by via stacks of two cuts,
       under each strap at every rail of its net. The cell area has no Metal5
       straps.
   * - Macros
     - Metal5 straps east-west over each macro, 2.2 um wide every 30 um,
       joined to the macro's Metal4 stripes below and to TopMetal1 above.
   * - Free for the chip
     - TopMetal2. The chip's grid should land on every TopMetal1 strap.

The plan had Metal5 straps over the whole core, which could not be built in
the cell area (the specification, section Power grid, gives the reason). The
block's limit on static drop is 3% of the supply on each rail, counted from
its TopMetal1 pins. Sign-off's static analysis feeds the supply on every
strap at five points 630 um apart (y = 330 to 2,850 um), which stands for a
chip grid that lands on every strap. The chip's own drop down to those pins
adds to the block's, so the chip's budget must leave room for it. The block's
figures on the final layouts are in the table under Revisions and status.


Scan
====

Every flip-flop is a scan flip-flop. The block has nine chains, stitched by
location after a first placement, and Rev B keeps them unchanged, spare
flops included.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Contents
   * - 0 to 7
     - core_clk
     - The core_clk flops in eight vertical strips of equal count, west to
       east. Each chain runs north through the west half of its strip and
       back south through the east half.
   * - 8
     - apb_clk
     - The apb_clk flops of the APB strip, and the spare flops on apb_clk

No chain changes clock, so there are no lockup latches. The final netlists of both
revisions have chains of 1,403, 1,404, 1,403, 1,402, 1,403, 1,403, 1,403,
1,398 and 403 flops, 11,622 in all (``make scan-sim``). ``make scan-sim`` shifts a marked pattern through every chain of
each revision's final netlist. Shift hold is timed by sign-off in the shift
mode.

The test controller must:

* hold scan_mode at 1 throughout the test, which makes every clock gate
  transparent and holds the synchronized resets released,
* hold scan_en at 1 while it shifts,
* hold core_rst_n and apb_rst_n high, because both flops of each reset
  synchronizer take the raw resets on their reset pins and sit in the
  chains,
* clock core_clk for chains 0 to 7 and apb_clk for chain 8, at up to 25 MHz.

In the functional mode scan_en and scan_mode are 0, and each ``scan_out``
carries the state of its chain's last flop, which has no meaning there. Only
the shift mode is constrained. Capture has no mode of its own, so capture at
speed is not timed.


Resets
======

Both resets are asynchronous and active low. Either may be asserted alone, at
any time and in any order. Each reaches only the flops of its own domain on
their reset pins, and the other domain through synchronizers.

* core_rst_n alone returns all core_clk state to its reset values. The
  posted writes that the core has not yet applied are lost, and the macro
  contents are kept. While the core is in reset, ``fr_ready`` and
  ``pc_valid`` are low, the strobe and ``bist_en`` are ignored, and every
  APB access completes with ``apb_pslverr``, from at most three apb_clk
  cycles after core_rst_n falls.
* After core_rst_n rises, a strobe is acted on from five core_clk cycles
  after the first cycle with core_rst_n high. An APB access still gets
  ``apb_pslverr`` until the APB side sees the release, at most 3 core_clk
  plus 3 apb_clk cycles after the rise. The two halves of the APB crossing
  then clear their pointers in turn, each on its own clock, and an access
  waits with ``apb_pready`` low until they have, at most about 23 apb_clk
  cycles after the rise at the nominal clocks. Both clocks must run for
  that.
* apb_rst_n alone resets the APB answer registers and drops a waiting read
  and any write whose transfer has not completed. Every write that completed
  before it is applied in order, and the core and its traffic go on. The
  requester must keep ``apb_psel`` low while apb_rst_n is low.
* Every line is disabled after a core reset, and plane 0 is active while the
  tables load into plane 1, so each line's first symbol must carry its sync
  flag. In Rev B that flag also needs PEND_DONE set (see Rev B).
* In shift mode both resets must be held high (see Scan).

In Rev B, SYNC_EARLY returns to 0 with a core reset and keeps its value
through an APB reset. The exact cycles are in the interface description.


BIST
====

The BIST port runs in the functional mode on core_clk, with scan_mode at 0.
All its inputs are registered once, and ``bist_dout`` leaves a register, with
half a core_clk period each way outside the block. The chip's BIST controller
must follow these rules:

* Raise ``bist_en`` and wait four cycles. Accesses from the fourth cycle after
  the rise reach the macros, one access a cycle on the macro that
  ``bist_sel`` selects (0 to 3 interleaver banks, 4 to 7 order macros, 8 to
  11 count macros). ``bist_sel`` may change with every access.
* Read data appears on ``bist_dout`` four cycles after the read is presented.
* Lower ``bist_en`` to leave. The block is functional again five cycles
  later, when STATUS.BIST_ACTIVE reads 0.
* Entering BIST in mid-symbol abandons the symbol and disables every line.
  After BIST the macro contents are undefined, so software must load the
  order and both count planes of every line again, enable the lines, and send
  a strobe with the sync flags before any beat leaves the block.

On entry and exit all twelve macros switch between their functional and BIST
pins together, with a blocking cycle, a quiet cycle, the switch and another
quiet cycle, as the macro requires. Only the selected macro gets its memory
enable. BIST is the same in both revisions.


Spare cells
===========

Rev A carries spare cells for metal-only changes, and Rev B is the first
such change. The logic is held to a few open strips (the west and east
columns, the streets S1 and S2, the strip over the top banks, the APB strip
and the corridor), and ``flow/spares.tcl`` draws lines of clusters along
each strip, spaced so that every point of the strip lies within 92 um of a
cluster's point. That gives 229 clusters of 119.7 um2 (see the specification,
section Rev B provisions). Each cluster holds eight cells:

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Kind in the name
     - Connections in Rev A
   * - sg13g2_inv_1, two
     - ``inv0``, ``inv1``
     - Input on the tie
   * - sg13g2_nand2_1
     - ``nand2``
     - Inputs on the tie
   * - sg13g2_nor2_1
     - ``nor2``
     - Inputs on the tie
   * - sg13g2_xor2_1
     - ``xor2``
     - Inputs on the tie
   * - sg13g2_a21oi_1
     - ``aoi21``
     - Inputs on the tie
   * - sg13g2_sdfrbpq_1
     - ``flop``
     - Data and reset on the tie, clock on a leaf of its region's clock,
       scan input and output in a chain
   * - sg13g2_tiehi
     - ``tiehi``
     - Drives every tied input of the cluster

A spare gate works from either constant, and the flop needs its reset high to
shift in its chain. A spare inverter is a constant 0 where a change needs
one. A multiplexer is built from a NAND2 and an AOI21 when one is needed, so
the cluster has none. The spare flop is on apb_clk in the APB strip and in
the corridor north of the count macros (y above 1,581 um), where no core_clk
register may stand, and on core_clk everywhere else. Every cell is named
spare_X_Y_KIND after its cluster's point in whole microns (for example
``spare_2021_2407_flop``), so that a metal change finds the nearest cluster
by name.

.. list-table:: Spare cells by floorplan
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Strip floorplan, routed (runs/spares_regions.rst, run 7)
     - Final layout of release 1.5 (runs/release_1_5.rst)
     - Target
   * - Clusters
     - 229
     - 229
     -
   * - Spare area, share of the cell area
     - 27,423 um2 of 1,378,677 um2, 1.99%
     - 27,423 um2 of 1,491,431 um2, 1.84%
     - about 2%
   * - Farthest cell from a spare of some kind
     - 92.5 um (NAND2)
     - 92.1 um (INV0 and NAND2)
     - 100 um

The strip floorplan replaced a lattice over every free row of the core, which
took 480 clusters of nine cells, 4.70% of the cell area
(runs/spares_regions.rst).

``txenc_spares.csv`` has one row per spare cell, ordered by cluster:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Column
     - Meaning
   * - ``instance``, ``kind``, ``cell``
     - Instance name, kind from the name, and the cell it holds
   * - ``x_um``, ``y_um``, ``orientation``
     - Centre of the cell in um, and its orientation
   * - ``cluster_x_um``, ``cluster_y_um``
     - The cluster's point, as in the name
   * - ``clock_net``, ``clock``
     - For a flop, its clock leaf net and the clock it comes from
   * - ``scan_chain``, ``chain_position``
     - For a flop, its chain and its position (1 is next to ``scan_in``)
   * - ``used``
     - ``yes`` when a metal change has taken the cell into the function: an
       input has left the cluster's tie or an output drives a load, and for
       a flop, its data or reset has left the tie or its output reaches more
       than the next scan input. Tie cells are never marked, since they still
       tie the cells left over.

The chain positions are traced through the netlist and must match the
lengths and ends that the stitching logged, or the script fails. Rev B has
no placement step of its own, so its map is traced against Rev A's stitching
log. No cell of Rev A's map is marked used. Rev B's map marks the cells of
the change, 29 on the final layout.


Rev B
=====

Rev B drops the idle cycle between two lines' symbols (Change 1), so a
symbol of four lines of 8,192 tones takes 16,384 cycles against Rev A's
16,387 (runs/revb_function.rst). It also adds SYNC_EARLY in STATUS[7:4]
(Change 2). This is a sticky flag per line, cleared by writing one. It is set
when a sync flag arrives while the line's PEND_DONE is 0, and that swap is
then withheld. In Rev B every sync flag therefore needs PEND_DONE, the first
one after a reset, an enable or BIST included. Software loads the pending
table, sets PEND_DONE and reads PEND back before the symbol timer sends the
flag. The behaviour of Change 2 still awaits the software team's approval.
The interface description, section Rev B, gives every cycle and collision.

The change as built
-------------------

``make revb-layout`` starts from Rev A's final database. ``eco/revb_layout.tcl``
finds the registers, the kept STATUS cells and the spares by query, moves
pins of spare and kept cells onto other nets, removes the wires of every net
whose pins changed, and lets the router rewire only those nets. No cell is
added, removed, resized or moved, and Rev A's fill stays. Each change may
take at most 30 spare gates.

On release 1.5's final layout the change took these cells
(runs/release_1_4.rst and
``build/txenc/flow_revb/reports/ihp-sg13g2/txenc/revb/revb_gates.csv``):

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Change
     - Function
     - Spare cells
   * - 1
     - The D input of ``u_seq.line_gap`` held at 0
     - One inverter, ``spare_3907_993_inv0``, its input left on the tie
   * - 2, each line
     - The allowed swap (flip & PEND_DONE) in place of flip on the branches
       that reach the plane and swap-mark logic, and the SYNC_EARLY flag with
       its set and clear
     - Far mapping on every line: nand2, inv and inv (~flip) beside the cut
       of flip's tree, nor2 (set), aoi21, inv and the flop for the flag.
       Swap and flag clusters: line 0 ``spare_2410_878`` and
       ``spare_2285_878``, line 1 ``spare_2410_747`` and ``spare_2285_747``,
       line 2 ``spare_2535_878`` and ``spare_2160_878``, line 3
       ``spare_2535_747`` and ``spare_2160_747``.

The PEND_DONE registers and the kept STATUS cells lie in S1 at the second
channel (specification, Keep-outs and regions), beside the sequencer, so no
net of the change needs a repeater. Change 1 takes one gate and Change 2
takes 24 gates and four flops, 28 spare cells. The flag flops keep their
clock and scan connections, their resets moved to leaves of the register
file's reset tree, and their output nets carry the RTL register's name,
``u_regs.sync_early[l]``. The change script rerouted 56 nets, sign-off's
frozen table found no cell added, removed, resized or moved, and the router
left no violation and no antenna violation. The equivalence checker proved
Rev B's final netlist equal to the patched RTL (``make lec-revb``), and on an
earlier layout Rev A's netlist against the patched RTL was seen to fail
(runs/revb_eco.rst).

Metal only
----------

Rev B must differ from Rev A only in Metal1 and above, vias included. Two
checks hold it there, and both run under ``make signoff``:

* ``make check-base-layers`` compares the final DEFs of both revisions
  (every component's master, place, orientation and placement status, and
  the die area) and their GDS on every layer that is not Metal1 to TopMetal2
  or a via from Via1 up. That leaves ten layers, among them Activ, GatPoly
  and Cont. On the final layouts of release 1.5 it compared 665,575
  components with no placement that differs, and the ten layers were
  identical. It was seen to fail on a cell moved by one site and a cell
  added, on small layouts and at full size.
* Sign-off's frozen table for Rev B compares its layout with Rev A's final
  DEF and keeps the ports, clock tree, placement, base layers, pins, pin
  order and outline. Its own targets allow no cell added, removed, resized or
  moved.

Both passed on the final layouts, so the chip can take Rev B's GDS as a
change of Rev A's masks from Metal1 up.


Open items
==========

* The kit's extra DRC rules, which whole sign-off runs leave out at this
  size: the README, sections Release 1.6 and Release 1.5, states what ran
  on those layouts (the same layouts).
* Global routing of release 1.5's Rev A overflows by 1,155 tracks, most of
  them in the west column between y = 1,250 and 1,500 um. Detailed routing
  clears it. The runs against the overflow are in runs/grt_west_column.rst,
  runs/grt_hot_spots.rst, runs/grt_via_stacks.rst and
  runs/mended_layout.rst, and it stays listed in ``signoff/pending``.
* Not run for the views of either revision: sign-off on the views, a
  chip-level trial route around the abstract, timing of the models against
  the flat netlist, and LVS of ``txenc.v`` against the GDS.
