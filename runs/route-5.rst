route-5: the clock tree's inner slew, and the draft extracted as sign-off extracts
===================================================================================

Signoff-4 (:doc:`route-4`) left two classes that the layout stages decide:
electrical, on four clock leaf buffer inputs at up to 1.018 ns of slew against
1 ns, and the parasitic estimates on met4, within 10% of sign-off's extraction
for 88.1% of the long nets against 90%. These runs took both at their causes,
on the netlist and floorplan of signoff-4.

Clock tree
----------

The cause and the trials are in :doc:`clock-1` (trials clk-9 to clk-11): the
tree builder drove the record output's gated clock from one root buffer over
a span of 2.6 mm. The clock-tree stage now puts repeaters on a tree net whose
loads read over 0.6 ns on placement estimates and takes the sinks below each
of its loads back to their arrival with delay cells; the stage fails on any
tree net still over that bound.

Extraction
----------

The checkpoint of the global route is timed on an extracted two-round draft
of the detailed route (:doc:`route-4`), and ``make check-parasitics`` compares
those parasitics with sign-off's extraction of the final layout. To separate
the draft from the extractor, the final layout of final-4 and its draft
(``7_route_global.def``) were extracted at the slow corner by the router's
extractor and by the open extractor (OpenROAD's ``extract_parasitics``), each
with the kit's maximum rules and the cut resistances that sign-off sets, and
compared net by net with sign-off's ``ss_100C_1v60`` extraction over the long
nets of ``make check-parasitics`` (943, 1,276, 1,549 and 1,564 nets over 200
um on met1 to met4). Scripts and results were kept in scratch folders, not in
the repository.

.. list-table:: Nets within 10% of sign-off's extraction, and the median ratio
   :header-rows: 1

   * - Layout
     - Extractor
     - met1
     - met2
     - met3
     - met4
   * - final
     - open extractor
     - 100% (1.000)
     - 100% (1.000)
     - 100% (1.000)
     - 100% (1.000)
   * - final
     - router, its default engine and one other
     - 83.0% (1.027)
     - 83.3% (1.035)
     - 96.8% (0.999)
     - 95.3% (0.971)
   * - final
     - router, its three older engines
     - 98.0% (1.001)
     - 97.6% (1.004)
     - 95.2% (0.974)
     - 91.7% (0.958)
   * - draft
     - router, the older engine that the flow used (signoff-4's estimates)
     - 96.5%
     - 95.1%
     - 94.1%
     - 88.1% (0.955)
   * - draft
     - open extractor
     - 98.4% (1.000)
     - 97.3% (1.000)
     - 99.1% (1.000)
     - 97.1% (1.000)

The open extractor on final-4's DEF gives sign-off's figures exactly, which
checks the comparison. On identical wires every engine of the router's
extractor reads met4 3 to 4% low, or met1 and met2 3% high, so its estimates
could not reach 90% on every layer whatever the draft. The router's five
engines are named in ``tools/README.rst``. The global-route stage
now writes the draft as DEF and has the open extractor extract it at both
corners (``flow/extract.tcl``); the detailed-route and ECO stages still
extract with the router.

Runs
----

Both ran ``make final`` in the project tree on 8 threads, from the floorplan
on (the settings changed), on the netlist and floorplan of signoff-4.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Clock tree and global route
     - Detailed route
     - ECO
   * - final-5
     - 380a2f9
     - tree as clk-11 (152 s); global route 233 s, no gcell edge over
       capacity, setup +1.007 ns and hold +0.110 ns on the open
       extractor's draft parasitics
     - 806 s; the repair round on the draft found 28 pins over a limit
       (final-4: 6) and upsized 29 drivers; no violation, 27 slew and load
       checks over on the flow's extraction, setup +1.078 ns
     - round 1: 54 pins over, routed clean; round 2: 30 over, the router
       stopped after four of its rounds with 7 shorts at (2607..2627,
       1114..1144) um, the south-west corner of strip store SRAM ``u_a1``,
       and round 3's extraction refused the layout (RCX-0577, 13 faults);
       stopped after 2,533 s
   * - final-6
     - ddec6a3
     - as final-5 (the same databases)
     - as final-5
     - the router is called again from its own wires while it leaves
       violations: round 1: 54 over, one call, clean; round 2: 30 over, 26
       violations after the first call, none after the second; round 3: 10
       over, one call, clean; no pin left within the margins; 1,707 s
       (final-4: 2,786 s)

final-6 has 59,178 cells and 0.676 mm2 of cell area, setup +1.078 ns and hold
+0.115 ns on the flow's extraction.

Sign-off of final-6 (signoff-5)
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the project tree on final-6's
layout, with the electrical and ``parasitics_met4`` rows taken out of
``signoff/pending``; its DRC check ended 2,568 s into the run, the last. Before it,
``signoff run --only slack,electrical`` on the same layout passed slack (48 of
48) and electrical on every item, and failed only on the then unneeded
pending row. Excerpt of the whole run's report:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        48 of 48 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  routing      5 of 5 items passed, 822 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  lvs          11 of 11 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 2568 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN edc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +1.142 ns at ss (tt +2.525, ff +3.119), hold +0.297, +0.177 and
+0.111 ns, clock slew 94.5 ps, IR drop 0.68% (12.2 mV on VGND), power 254.2 mW,
59,178 cells. The goal left open is ``die_area_um2``, 6.92 mm2 against 5.7 mm2,
with the floorplan rows (:doc:`floorplan-1`).

The own checks that ``make signoff`` runs after it:

.. code-block:: text

   clock-check: clk_insertion_ns               4.123      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.472      limit <= 0.7   pass
   parasitics-check: met1     912 nets,    893 within 10%,  97.9%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met2    1261 nets,   1222 within 10%,  96.9%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met3    1540 nets,   1524 within 10%,  99.0%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met4    1564 nets,   1525 within 10%,  97.5%  limit >= 90%  median estimate/extracted 1.000  pass
   checkpoint-margin: place         setup slack  1.515 ns  limit >= 0.952 ns (10% of 9.52 ns)  pass
   checkpoint-margin: cts           setup slack  0.975 ns  limit >= 0.571 ns ( 6% of 9.52 ns)  pass
   checkpoint-margin: route_global  setup slack  1.007 ns  limit >= 0.286 ns ( 3% of 9.52 ns)  pass
   power-check: idle 2.380 mW against full load 57.011 mW: 4.17%, limit 15%  pass
   scan-check: PASS

The floorplan check passes with its two pending rows (utilization 25.0% and
ratio 1.586, :doc:`floorplan-1`); the reset check passed, and so did the
self-tests of the scan, power, clock, parasitics and margin checks, each of
which failed its damaged inputs as expected. The floorplan check's self-test
runs in ``make ci``, not here. The clock's latest sink arrives 0.021 ns earlier than on signoff-4
and the skew is 0.030 ns lower; the tree above the record output's gate is
clk-11's.

A clean clone of ddec6a3 ran ``.ci/run`` (``make ci``) in 58 minutes on 8
threads, 30 of them in the ECO, and built the same final DEF as the project
tree.
