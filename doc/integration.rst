=============================
Umnak-TXENC integration notes
=============================

``txenc`` is one flat hard block in IHP SG13G2: a four-line VDSL2 transmit
encoder with twelve 2048x64 SRAM macros, on a die of 4,224.96 x 3,175.2 um.
The chip carries four copies. These notes give what the chip team needs to
place, connect, time and test a copy. The function, the floorplan and the
clocking are in the specification, and every port and register is in the
interface description.

The block is not signed off. The RTL with the review fixes has been taken
through the flow of commit 18660c1 to a routed database and a GDS, and
``make signoff`` has been run on it (runs/signoff_final.rst). ``make views``
writes the hand-off files from that layout (runs/views_first.rst). The open
items are listed in ``signoff/pending`` and at the end of these notes.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Where it comes from
     - State
   * - RTL
     - ``rtl/``, in the order of ``design.json``
     - Available. The testbench passes all twelve runs.
   * - Constraints, by mode
     - ``flow/txenc_func.sdc``, ``flow/txenc_shift.sdc``, and plain SDC
       from ``make views``
     - Available
   * - Synthesized netlist
     - ``make synth``
     - 64,531 cells (58,542 logic cells)
   * - Routed database, netlist, DEF and GDS
     - ``make gds``
     - Built with the flow of commit 18660c1. Not signed off.
   * - LEF abstract, Liberty timing models (slow, typical, fast), SPEF,
       plain SDC, netlist and spare-cell map
     - ``make views``, from the routed layout
     - Written from the layout of commit 18660c1 (see Hand-off views)
   * - Rev B views
     - From the Rev A database, by metal-only change
     - Not started


Hand-off views
==============

``make views`` writes the hand-off files into ``build/txenc/views/`` from the
final database of the flow. ``VIEWS_RESULTS`` points it at the results folder
of another build, which it only reads, and ``VIEWS_OUT`` moves the output.
Rev B will get its views from the same target on the ECO database. The
layout commands are in ``flow/views.tcl``, one session per step, and the
spare map comes from ``scripts/spare_map.py``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - File
     - Contents
     - How it is made
     - Limits
   * - ``txenc.gds``
     - The final layout with the kit's cells and the SRAM macros merged
     - Copied from the flow's GDS
     - None beyond the layout's own open items
   * - ``txenc.lef``
     - Abstract of 4,224.96 x 3,175.2 um. The 504 signal pins lie on the
       die edge on Metal2 and Metal3, each with its antenna figures, and VDD
       and VSS are the TopMetal1 straps.
     - ``write_abstract_lef -bloat_occupied_layers``
     - Metal1 to TopMetal1 are blocked over the whole die, so the chip
       routes around the block, reaches signal pins only at the edge and
       joins the supply from TopMetal2.
   * - ``txenc.v``
     - Gate netlist of 83,686 instances: logic cells, 1,830 tie cells, the
       12 macros and the router's 35 antenna diodes
     - ``write_verilog`` of the final database without fill and decap cells
     - No supply ports or connections, so a netlist for LVS needs VDD and
       VSS added. The flow's own final netlist leaves the antenna diodes
       out. We keep them because the parasitics and the GDS hold them.
   * - ``txenc_nom.spef``
     - Parasitics of all 81,774 signal nets, couplings kept
     - ``extract_parasitics`` with the platform's rule file
     - One extraction serves all corners. The platform has a single rule
       file, which the kit's own configuration files as nominal
       interconnect. Sign-off extracts the slow corner at maximum and the
       fast one at minimum interconnect, so setup at slow and hold at fast
       can read somewhat better with this file.
   * - ``txenc_func.sdc``, ``txenc_shift.sdc``
     - The constraints of each mode in plain SDC
     - The mode's file from ``flow/`` read on the final database with the
       tree propagated, the extracted parasitics and all three corners,
       then ``write_sdc``. The library name is taken off the driver lines
       so that either corner's Liberty serves.
     - Port delays refer to a register clock pin inside the block
       (``-reference_pin``), the one nearest the mean arrival at all three
       corners, so they apply with the netlist and not with the timing
       model. The reasons for the exceptions stay in ``flow/``.
   * - ``txenc_slow.lib``, ``txenc_typ.lib``, ``txenc_fast.lib``
     - Timing model, one cell ``txenc``: setup and hold at the clocked
       inputs, clock to output, clock tree delays, pin loads and limits
     - ``write_timing_model`` in a session of its own for each corner, with
       only that corner's Liberty, from ``txenc_func.sdc`` without
       ``set_driving_cell``, with the propagated tree, the extracted
       parasitics, no clock source latency and no derate
     - Functional mode only, so scan shift paths are not modelled. The
       model holds no derate, because the chip's 5% derate applies to its
       arcs as to any cell. The fast view has the cells at 1.32 V and -40 C
       and the SRAM at -55 C, the kit's only fast SRAM view. Nominal
       interconnect at every corner.
   * - ``txenc_spares.csv``
     - One row per spare cell: instance, kind, cell, centre x and y in um,
       orientation and cluster point. Spare flops add their clock leaf net,
       clock, scan chain and position (1 is next to ``scan_in``).
     - ``scripts/spare_map.py`` from the final DEF, the netlist and the
       chain ends in the log of the stitching step
     - Chain positions are traced through the netlist and must match the
       lengths and ends that the stitching logged, or the script fails.

Corners of the timing models are those of the kit: slow 1.08 V and 125 C,
typical 1.20 V and 25 C, fast 1.32 V and -40 C. Writing each model with only
its own corner loaded keeps each view's clock-to-output its own, which the
chip needs for hold. The views have no arcs at scan_en and scan_mode, which
the functional mode holds at 0, nor at the 68 outputs of tone slots 2 and 3
(``pc_tone[51:26]``, ``pc_tone_valid[3:2]``, ``pc_x[39:20]``,
``pc_y[39:20]``), which are constant at the built width of two tones a
cycle. The writer leaves out exceptions with ``-to``, which here are only
the bounds of the APB crossing inside the block.

``make views`` also reads its results back. The figures below are from the
run on the final layout (the flow of commit 18660c1, runs/views_first.rst),
except the comparison of parasitics, which was made on the first layout of
the review fixes (commit ecd4873).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Abstract read beside the database
     - Size equal to the die, 504 signal pins equal to the block's ports,
       VDD and VSS on TopMetal1 alone
   * - Each model read by the timer
     - 434 pins with arcs in each. All 370 clock-to-output tables are
       ordered slow, typical, fast.
   * - Netlist, parasitics and ``txenc_func.sdc`` with the kit's Liberty
     - Setup at slow +0.807 ns with no negative slack, hold +0.315 ns at
       slow and +0.109 ns at fast
   * - The same with ``txenc_shift.sdc``
     - Setup at slow +16.075 ns, hold +0.315 ns at slow and +0.109 ns at
       fast
   * - Parasitics against the flow's own, first layout
     - Equal in nets (81,774), total capacitance (1,475.0 pF), coupling
       (921.8 pF) and resistance. Single values differ in the last digit.
   * - Spare map against the spare check
     - 4,320 cells in 480 clusters, nine kinds of 480 each, the count of
       ``make check-spares`` on the same DEF

A few arcs of the models, at the first point of each table (no input slew,
the least load), in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``fr_valid`` setup to core_clk
     - 0.206
     - 0.082
     - 0.000
   * - ``pc_ready`` setup to core_clk
     - 0.902
     - 0.480
     - 0.248
   * - ``apb_psel`` setup to apb_clk
     - 2.354
     - 1.454
     - 0.949
   * - ``fr_valid`` hold to core_clk
     - 0.961
     - 0.667
     - 0.490
   * - core_clk to ``pc_valid``, late
     - 2.552
     - 1.712
     - 1.234
   * - core_clk to ``fr_ready[0]``, late
     - 2.642
     - 1.703
     - 1.170
   * - core_clk to ``bist_dout[0]``, late
     - 3.440
     - 2.251
     - 1.565
   * - core_clk tree, longest and shortest
     - 1.913 and 1.487
     - 1.305 and 1.015
     - 0.964 and 0.731

The spare map fails on a DEF whose spare holds the wrong cell
(``tests/cases/spare_map_bad.def``, an AOI21 spare holding an OAI21) and on
one with no spares. The model check failed on a slow view renamed as the
fast one, and the constraint read-back failed on a copy that still called a
sign-off procedure. These were run once by hand. Not run: a chip-level trial
that routes around the abstract, timing of the model against the flat
netlist, LVS of the netlist against the GDS, and sign-off on the views.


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
the tree builder below its ten taps (see Clock tree in the specification).

.. list-table:: core_clk, routed layout, slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measurement
     - Insertion delay
     - Skew
     - Run
   * - Sign-off's clocks check, register clock pins
     - 1.90 ns, mean
     - 0.29 ns
     - runs/signoff_final.rst
   * - ``scripts/clock_report.tcl``, register and SRAM clock pins
     - 1.47 ns, latest
     - 0.53 ns
     - runs/signoff_final.rst

The two use different extractions, and sign-off's is the binding one. The
chip should take the block's latency from its timing models (1.91 ns longest
and 1.49 ns shortest at the slow corner, Hand-off views), not from the plan's
estimate of 2.4 ns.


Ports, budgets and constraints
==============================

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the block's port registers. The minimum delay is 0 on every
clocked port. Every input is driven by an sg13g2_buf_4 and every output sees
10 fF.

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

There is one constraint file per mode. Both have the same structure: clocks
and uncertainty, the test inputs held by case analysis, 5% early and late
derates on cells and nets, drivers and loads, the port budgets by interface,
and the exceptions.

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
the mean clock arrival, so a chip-level run needs that file or the numbers it
gives once the tree is built.


Supply
======

The block has two supply nets, VDD and VSS, at the core supply (1.2 V
nominal, 1.08 V at the slow corner). The macros' VDD! and VDDARRAY! join VDD
and their VSS! joins VSS. There is no ring and no second supply.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - As built
   * - Supply pins
     - The TopMetal1 straps, north-south over the whole core, 5.0 um wide.
       A VDD and a VSS strap lie 20 um apart in every 75.6 um, with an offset
       of 18.9 um.
   * - Cell rails
     - Metal1, joined to the TopMetal1 straps by via stacks at every
       crossing. The cell area has no Metal5 straps.
   * - Macros
     - Metal5 straps east-west over each macro, 2.2 um wide every 30 um,
       joined to the macro's Metal4 stripes below and to TopMetal1 above.
   * - Free for the chip
     - TopMetal2. The chip's grid should land on every TopMetal1 strap.

The plan had Metal5 straps over the whole core, which could not be built in
the cell area (the specification gives the reason). The block's limit on
static drop is 3% of the supply on each rail, from its TopMetal1 pins. The
chip's own drop to those pins adds to it, so the chip must keep its share
separately. Sign-off's static analysis of the final layout, with the supply
fed at the TopMetal1 points of its configuration, gave 0.086% on VDD and
0.072% on VSS (runs/signoff_final.rst).


Scan
====

Every flip-flop is a scan flip-flop. The block has nine chains, stitched by
location after a first placement.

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
     - The apb_clk flops of the APB strip

No chain changes clock, so there are no lockup latches. On the final netlist
the chains hold 1,350, 1,357, 1,343, 1,350, 1,353, 1,347, 1,350, 1,348 and
550 flops, 11,348 in all with the spare flops, and every chain shifted a
marked pattern through clean in simulation (runs/signoff_final.rst). Shift
hold is met at sign-off in the shift mode.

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
  flag.
* In shift mode both resets must be held high (see Scan).

The exact cycles are in the interface description.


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
enable.


Rev B provisions
================

Rev B is a metal-only change of Rev A: every layer up to and including Cont
stays as it is, no cell is added or moved, and each change uses at most 30
spare gates.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Rev B behaviour
     - What Rev A provides
   * - 1, no line gap
     - Lines follow each other with no idle cycle, for the precoder's next
       stepping.
     - The gap is one flop that only the stall equation reads. Rev B ties its
       input low in metal.
   * - 2, early sync flag
     - A sticky per-line flag in STATUS[7:4], cleared by writing one, is set
       when a sync flag arrives before PEND_DONE, and that swap is withheld.
     - PEND_DONE per line, the reserved STATUS bits, the write-one-to-clear
       decode of STATUS, and the spare flops of the clusters near the
       register file.

The spare cells sit in clusters of one scan flop, an inverter, NAND2, NOR2,
XOR2, MUX2, AOI21 and the two tie cells, on a staggered lattice of 142 by
164 um with extra clusters along the macro edges. The spare flops are on
clock leaves and in the scan chains. Each cell is named spare_X_Y_KIND after
its cluster's lattice point in whole microns.

The routed layout has 480 clusters, 67,060 um2 or 4.70% of the cell area
(runs/signoff_final.rst). Every cell lies within 100 um of a spare of each
kind, the north-east keep-out included, where the spare flops are on apb_clk
and in chain 8. The share is an open miss against about 2%, because the
logic is spread over most of the core and the 100 um reach sets the number
of clusters; the specification gives the figures. Change 2 still waits for the software team's approval.


Not yet built
=============

* A fix for the spare-cell area share (4.70% against about 2%) and for the
  global-route overflow at the west end of the APB strip, which detailed
  routing clears but which the flow's rule does not allow.
* Sign-off of the hand-off views themselves, and a chip-level trial route
  around the abstract.
* Rev B and its proofs.
