Hand-off views: first build
===========================

``make views`` was run on the routed layout of commit ecd4873 (the merged
review fixes; later commits up to b92a48c change no flow input), with three
threads, reading the final results of that build. It took about a minute.

.. code-block:: text

   make views THREADS=3 VIEWS_RESULTS=<final results of ecd4873>

What it wrote
-------------

==========================  ======================================================
File                        Content
==========================  ======================================================
txenc.gds                   copy of the flow's GDS, 208.5 MB
txenc.lef                   4224.96 x 3175.2 um, 504 signal pins on Metal2 and
                            Metal3, VDD and VSS on TopMetal1
txenc.v                     83,686 instances (logic, 1,830 ties, 12 macros, 35
                            antenna diodes), no fill or decap, no supply ports
txenc_nom.spef              81,774 nets, 151 MB
txenc_func.sdc, _shift.sdc  about 228 KB each, helper procedures resolved
txenc_slow/typ/fast.lib     434 pins with arcs each, one corner a session
txenc_spares.csv            4,320 spare cells in 480 clusters
==========================  ======================================================

Read-back
---------

The LEF's size equals the die and its pins equal the block's ports. Each
timing model reads in the layout tool's timer, and all 370 clock-to-output
tables get faster from slow to typical to fast. Both SDC files read back in a
fresh session without the sign-off procedures. The SPEF has the same net
count, total capacitance (1,475.0 pF), coupling (921.8 pF) and resistance as
the flow's 6_final.spef. The spare count equals check_spares.py on the same
DEF.

A few arcs at the first table point, in ns:

==========================  ======  ======  ======
Arc                         slow    typ     fast
==========================  ======  ======  ======
fr_valid setup              0.121   0.052   0.001
pc_ready setup              1.192   0.722   0.425
apb_psel setup              1.780   1.093   0.693
clock to pc_valid           2.600   1.675   1.148
clock to bist_dout[0]       4.033   2.572   1.703
==========================  ======  ======  ======

The netlist, the SPEF and each mode's SDC, timed with the kit's Liberty, gave
func setup WNS +0.727 ns at the slow corner (TNS 0) and hold +0.125 ns slow
and +0.056 ns fast; shift setup +16.787 ns.

Bad inputs seen to fail: spare_map.py on tests/cases/spare_map_bad.def (a
spare AOI21 holding another cell) and on a DEF without spares; the arc order
check on a slow model renamed as fast; the SDC read-back on a copy that still
calls the sign-off procedure.

Not run
-------

Sign-off on the views, a trial chip-level route around the abstract, timing
of the models against the flat netlist, and LVS of the netlist against the
GDS. The single extraction uses the platform's one rule file (nominal), so
the views' setup at slow and hold at fast may read better than sign-off's
corner extractions. The models cover the functional mode only.

Second build: the final layout
------------------------------

``make views`` was run again, with three threads, on the layout that
runs/signoff_final.rst records (flow inputs of commit 18660c1). Every
read-back passed again. The netlist, SPEF and SDC timed with the kit's
Liberty gave func setup WNS +0.807 ns at the slow corner (TNS 0) and hold
+0.315 ns slow and +0.109 ns fast; shift setup +16.075 ns. The spare map
holds 4,320 cells in 480 clusters, nine kinds of 480 each. The GDS is
211.2 MB and the SPEF 166.6 MB.

Third build: release 1.0, models from sign-off's extraction
-------------------------------------------------------------

``make views`` ran again on the release 1.0 layouts of both revisions
(the content of the commit that adds this section, two threads). Each timing model is now
written from sign-off's SPEF of its own corner, where the two earlier builds
used the flow's nominal extraction for all three. Sign-off's files carry the
LEF via resistances and scale the capacitance by 1.12 at slow and 0.88 at
fast. Rev A's arcs at the first table point, before and after:

==============================  ================  ================
Arc                             nominal SPEF      corner's SPEF
==============================  ================  ================
fr_valid setup, slow            0.564 ns          0.719 ns
st_strobe setup, slow           0.333 ns          0.472 ns
apb_prdata[0] clock to Q, slow  2.681 ns          2.803 ns
apb_prdata[0] clock to Q, fast  1.268 ns          1.208 ns
core_clk latest tree, slow      1.912 ns          1.992 ns
core_clk earliest tree, fast    0.737 ns          0.721 ns
==============================  ================  ================

Every read-back passed on both revisions, and 370 clock-to-output tables are
ordered slow, typical, fast. The netlist and SDC read back with the nominal
SPEF gave func setup WNS +0.777 ns at slow and hold +0.134 ns at fast.

The abstract read-back is now a step of its own, and it also compares each
signal pin's shape with the block's port. ``make views-abstract-cases`` made
four bad abstracts from Rev A's and each failed with its own message::

  views: FAIL: abstract_size.lef size differs from the die
  views: FAIL: abstract_dropped.lef has 505 pins, the block 506 ports
  views: FAIL: pin apb_clk of abstract_moved.lef is not where the block's port is
  views: FAIL: supply pin VDD is not on TopMetal1 alone
  views-abstract-cases: PASS: 4 bad abstracts failed the read-back
