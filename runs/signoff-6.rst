signoff-6: the whole sign-off from a clean checkout of main
============================================================

What was run
------------

A clone of main at commit 86a29f4 into an empty folder, with ``build`` linked to an
empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8 threads, on a
new machine of the project's kind (15 cores, 48 GiB). ``make`` started from
nothing: the kit set-up, synthesis, every layout stage (run final-7), the
hand-off views and their read-back checks, the whole sign-off and then the own
checks. It took 71 minutes in all:

=========================  =========  ===================================
Step                       Time       Note
=========================  =========  ===================================
kit set-up and synthesis   1 min
layout, floorplan to GDS   28.5 min   placement 27 s, clock tree 94 s,
                                      global route 152 s, detailed
                                      route 409 s, ECO 1,015 s
hand-off views and checks  4.5 min
sign-off command           28.5 min   DRC ended 1,585 s in, the last
own checks                 9 min
=========================  =========  ===================================

final-7 matched final-6 (commit ddec6a3, :doc:`route-5`) wherever the records
allow a comparison: the ECO's three rounds found the same numbers of pin checks
over a limit (54, 30 and 10), the second round needed a second router call as on final-6, and the layout
has the same 59,178 cells. The 17 figures that ``runs/signoff.csv`` records and
the slacks, IR drop and power quoted below equal signoff-5's. The stage times
are about 40% below those of route-5 on the earlier machine.

The run drew final-7's layout as ``build/flow/final/edc.png``, which is equal
byte for byte to final-6's picture of :doc:`route-5` and is committed as
``runs/signoff-6.png``:

.. image:: signoff-6.png
   :width: 720
   :alt: Final layout of run final-7

``make handoff-doc`` on final-7's hand-off views, run afterwards in the project
tree, wrote the six tables of ``doc/integration.rst`` unchanged from signoff-5's.

Sign-off report
---------------

Excerpt of the report, with the checks that ended last and the verdict (each
line gives the seconds into the run at which the check ended):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        48 of 48 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 441 s
   PASS  routing      5 of 5 items passed, 498 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  lvs          11 of 11 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1585 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN edc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +1.142 ns at ss_100C_1v60 (tt +2.525, ff +3.119), hold +0.297,
+0.177 and +0.111 ns in the functional mode, setup +10.521 ns and hold +0.110
ns at worst in the shift mode, IR drop 0.68% (12.2 mV), power 254.2 mW, 0 DRC
violations, 4.11 m of wire, 59,178 cells and 0.676 mm2 of cell area. The one open
item is the goal ``die_area_um2``: 6.92 mm2 against 5.7 mm2, listed in
``signoff/pending`` with the floorplan rows (:doc:`floorplan-1`). The block is
therefore not signed off.

Three points of the report are stated here as the command gave them:

* The lock check was not applicable in the clone: the command found nothing
  there to compare the locked limits with. ``signoff run --only lock`` in the
  project tree passed 2 of 2 items on the same commit's limits.
* ``--record`` left ``runs/signoff.csv`` unchanged: none of its figures moved.
* The equivalence check passed with the note that 135 of its 38,558 compare
  points (bits of the steering products ``product_x`` in the ridge filter)
  rest on 20,000 random cycles, not on a proof. The project's own equivalence
  run on the same routed netlist (``make equiv-final``, which CI also runs)
  ended EQUIVALENT (exit 0) with its certificate accepted, under its stated
  assumptions: ``scan_en`` and ``test_mode`` held at 0, the RTL's power-up state
  free, and no search for glitches on clocks and resets.

Own checks
----------

The own checks that ``make signoff`` ran after the command, on its extraction:

.. code-block:: text

   clock-check: clk_insertion_ns               4.123      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.472      limit <= 0.7   pass
   clock-check: reg_clk_insertion_ns           2.281      limit <= 4.5   pass
   clock-check: reg_clk_skew_ns                0.219      limit <= 0.7   pass
   parasitics-check: met1     912 nets,    893 within 10%,  97.9%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met2    1261 nets,   1222 within 10%,  96.9%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met3    1540 nets,   1524 within 10%,  99.0%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met4    1564 nets,   1525 within 10%,  97.5%  limit >= 90%  median estimate/extracted 1.000  pass
   checkpoint-margin: place         setup slack  1.515 ns  limit >= 0.952 ns (10% of 9.52 ns)  pass
   checkpoint-margin: cts           setup slack  0.975 ns  limit >= 0.571 ns ( 6% of 9.52 ns)  pass
   checkpoint-margin: route_global  setup slack  1.007 ns  limit >= 0.286 ns ( 3% of 9.52 ns)  pass
   power-check: idle 2.380 mW against full load 57.011 mW: 4.17%, limit 15%  pass
   scan-check: PASS
   floorplan-check: starting_utilization_pct           25.0           limit 55 +- 2                FAIL (pending)
   floorplan-check: die_aspect_ratio                   1.586          limit 1.4 +- 0.1             FAIL (pending)

The reset check passed, and so did the self-tests of the scan, power, clock,
parasitics and margin checks, each of which failed its damaged inputs as
expected. The floorplan check passed but for its two pending rows.

CI on this machine
------------------

``.ci/run`` with an empty HOME, each in a clean clone with ``build`` linked to
an empty folder:

=========  ==========  ===========  =====================================
Commit     CI          Time         Note
=========  ==========  ===========  =====================================
3abfa00    passed      35.3 min     checks on the RTL before the layout
                                    (4 minutes), ECO 948 s
3542e26    passed      27.5 min     checks on the RTL beside the layout
                                    (commit 2404706), ECO 880 s
=========  ==========  ===========  =====================================

Both built the same final DEF as final-7 (equal SHA-256).

A fault in the floorplan check
------------------------------

The floorplan check printed ``macro_column_gap_um 1000000000.00`` against a
limit of at least 179.51 um and passed. It had counted only gaps under 150 um,
a filter left from the narrower floorplans of :doc:`floorplan-1`, so on the 180
um gaps of the kept grid it measured no gap at all and passed on its start
value. Commit 3abfa00 measures each SRAM's gap to its east neighbour in the row
and fails when it finds none; on final-7's layout it reads 179.86 um and
passes, and its self-test now moves the east SRAM of the narrowest gap 20 um
into it and requires this figure to fail (159.86 um). The layout did not
change, so the sign-off above stands; the corrected check was run on final-7's
placed and routed DEFs in the project tree, not within this run.

The ECO's rounds
----------------

The ECO is 1,015 s of final-7's 28.5 minutes of layout: three rounds, four
router calls. Each round repairs the pins within 20% of a limit on the wires
of the round before, and the router's new wires round the repaired cells can
take other nets over a limit. Round 1 found 54 pin checks over a limit (170
within the margins); round 2 found 30, led by net ``_002043_`` (driver
``_035719_``, an ``a22o_1``), which had none of round 1's 170 pin checks, and
read 0.186 pF against 0.0998 pF and 2.77 ns against 1 ns; round 3 found 10.
Round 2's router call left 26 violations, which a second call cleared.

Run eco-diag-1 repeated the ECO stage from final-7's detailed route, in a
scratch copy of the tree whose ECO also wrote a DEF before and after each
round and the list of nets whose wires each round destroyed; it built the same
final DEF as final-7 (equal SHA-256), and the DEFs were compared net by net:

* Round 1 rerouted 62 nets, and the router also rerouted nets that it had not
  been given: 542 other nets changed length. Of these, ``_002043_`` went from
  120 to 764 um, ``net9380`` from 341 to 862, ``net9385`` from 371 to 874,
  ``net8756`` from 622 to 1,005 and ``net12275`` from 858 to 1,178 um; their
  drivers are the first targets of round 2.
* Round 2 rerouted 27 nets and moved 265 others; ``net3702`` went from 341 to
  810 um and ``net12737`` from 623 to 992 um, and their drivers are round 3's
  targets. Round 3 moved 62 other nets by at most 14 um.
* The new wires of the twelve nets named above (the eight that grew most in
  round 1 and the four in round 2) lie within x 2281 to 2893 um and y 940 to
  1369 um, most of them between 2500 and 2900 um and between 940 and 1180 um: the
  channel beneath the south (port 0) edge of strip bank ``u_strip_store.u_a1``
  (at x 2609 um, y 1144 um), near its south-west corner, where final-5's
  second round had stopped on 7 shorts (:doc:`route-5`).

The extra rounds therefore come from the router's reroutes of untouched nets
through the crowded channel under ``u_a1``'s port 0 edge. Relieving that
channel is a placement change, and was not tried here.
