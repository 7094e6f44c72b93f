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
     - router, engines ``main`` and ``f48ff27f``
     - 83.0% (1.027)
     - 83.3% (1.035)
     - 96.8% (0.999)
     - 95.3% (0.971)
   * - final
     - router, engines ``e6c046fa``, ``164eeb49`` and ``79f63564``
     - 98.0% (1.001)
     - 97.6% (1.004)
     - 95.2% (0.974)
     - 91.7% (0.958)
   * - draft
     - router, engine ``e6c046fa`` (signoff-4's estimates)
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
could not reach 90% on every layer whatever the draft. The global-route stage
now writes the draft as DEF and has the open extractor extract it at both
corners (``flow/extract.tcl``); the detailed-route and ECO stages still
extract with the router.
