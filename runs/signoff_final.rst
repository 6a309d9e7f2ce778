Whole sign-off of the final layout
==================================

``make signoff THREADS=14`` was run from a checkout of commit 18660c1 (the
keep-out fix on top of the routed repair of runs/signoff_review.rst). It
rebuilt nothing: the layout had been built with ``make gds THREADS=8`` in
the same checkout just before. Commit ef9db2a, which moves the repair's hook
among the tool files, rebuilds the same final DEF and netlist with eight
threads (compared byte for byte, dates aside). The run took 114 minutes.

Result
------

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.426e+06 wire_length_um=9.0711e+06 power_mw=69.182
            period_ns=11.428 setup_slack_ns=0.69873 hold_slack_ns=0.15338 ...
   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Among them: DRC 0 violations of 590 rules (main rules; extra rules and density
not run), LVS clean over 1,612,972 instances and 88,208 nets, static IR drop
0.086% on VDD and 0.072% on VSS, core_clk mean arrival 1.900 ns with 0.288 ns
skew and 0.133 ns port skew, power 69.18 mW on the workload at the typical
corner, mutants 27 of 30 and 20 of 20.

Worst slack by sign-off, with its own extraction and one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, 1.08 V
     - Typical
     - Fast, 1.32 V
   * - func setup
     - +0.699 ns
     - +3.075 ns
     - +3.963 ns
   * - func hold
     - +0.445 ns
     - +0.262 ns
     - +0.153 ns
   * - shift setup
     - +15.802 ns
     - +17.361 ns
     - +18.249 ns
   * - shift hold
     - +0.445 ns
     - +0.262 ns
     - +0.153 ns

The project's own checks at the end of the target:

.. code-block:: text

   equivalence: PASS
   check_floorplan: PASS (0 failed)
   FAIL share: 67060 um2 of spares in 1425619 um2 of cells, 4.70% against 1.5 to 2.5%
   check_spares: FAIL (1 failed)      (every cell within 98.6 um of each spare kind)
   insertion delay 1.471 ns, skew 0.527 ns (limits 3.0 and 0.6)   clock_report: PASS
   check_hooks: PASS
   check_resets: PASS
   xprop-sim: PASS: 11 outputs (89 bits), 467 core and 265 apb cycles, no unknown
   scan-sim: PASS: 9 chains, lengths 1350 1357 1343 1350 1353 1347 1350 1348 550

Layout
------

Global routing left 1,879 tracks of overflow at the west end of the APB
strip, and detailed routing ended with no violation. The routed repair
started from 0.803 ns of setup slack in its own extraction, hold 0.033 ns
and 774 pins at or over the session's 90% limits, added 656 repeaters in two
kept rounds, and ended at 0.807 ns, 0.135 ns and 4 pins. The keep-out hook moved 3 registers.

What was not run or stays open
------------------------------

DRC ran the kit's main rules; its extra rules and density were not run
(``[decks] extra_rules = false`` for a design of this size). The SRAM macros
are black boxes to DRC and LVS. The spare-cell share fails its target, as
``signoff/pending`` lists.
