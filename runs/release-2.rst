release-2: the release run of 1.1
==================================

What was run
------------

A clone of main at commit d9b1c10 into an empty folder, with ``build`` linked to
an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8 threads,
as a new user would. ``make`` started from nothing: the kit set-up, synthesis,
every layout stage on the compact grid (layout run final-8), the hand-off views
and their read-back checks, the whole sign-off and then the own checks. It took
55 minutes:

=========================  =========  ===================================
Step                       Time       Note
=========================  =========  ===================================
kit set-up, synthesis and  8.5 min    placement 22 s, clock tree 66 s,
layout to the GDS                     global route 99 s, detailed route
                                      238 s, ECO 38 s
hand-off views and checks  3.5 min
sign-off command           33.5 min   DRC ended 1,880 s in, the last
own checks                 9.5 min
=========================  =========  ===================================

The final DEF equals that of run fc-9 (``runs/floorplan-2.rst``) byte for byte
(SHA-256 7bd653f5...). The ECO's clock step took the delay cells out of the
``clk1`` branches of strip banks A1, A3, B1 and B3 and routed the eight nets
that it gave the router. Its first repair round then found 72 pin checks within
20% of a limit and none over it, so it made no edit:

.. code-block:: text

   eco: 4 delay cells taken out of SRAM clock branches
   eco: round 1, 72 pin checks within 20% of a slew or 20% of a load limit, 0 over it, setup 0.332 ns, hold 0.108 ns before the edits
   eco: nothing to fix in round 1

``python3 flow/eco_detours.py`` on the detailed route's and the ECO's DEFs
found no other net whose length changed by more than 1 um:

.. code-block:: text

   eco_detours: 59913 nets, 8 given to the router, 0 others changed by more than 1 um

The picture is the run's ``build/flow/final/edc.png``, committed as
``runs/release-2.png``:

.. image:: release-2.png
   :width: 720
   :alt: Final layout of run release-2

Sign-off report
---------------

Excerpt of the report, with the checks that ended last and the verdict (each
line gives the seconds into the run at which the check ended):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  gatesim      24 of 24 items passed, 389 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 516 s
   PASS  routing      5 of 5 items passed, 543 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  lvs          11 of 11 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1880 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN edc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the goal ``die_area_um2``: 6.655 mm2 against 5.7 mm2,
listed in ``signoff/pending``. The block is therefore not signed off. Three
points of the report are stated here as the command gave them:

* The lock check was not applicable in the clone, where the command found
  nothing to compare the locked limits with. ``signoff run --only lock`` in the
  project tree passed 3 of 3 items on the same commit.
* ``--record`` rewrote seven of the 17 figures of ``runs/signoff.csv``: cell,
  core and die area, hold and setup slack, power and wire length.
* The equivalence check passed with the note that 132 of its 38,558 compare
  points (bits of the steering products ``product_x`` in the ridge filter)
  rest on 20,000 random cycles, not on a proof, and that it compared with
  ``scan_en`` and ``test_mode`` at 0 and without the scan outputs. The
  project's own equivalence run (``make equiv-final``) was not part of this
  run. CI ran it in its clean clone of cb48a9e, on the routed netlist of the
  same final DEF (equal SHA-256), and it ended EQUIVALENT (exit 0) with its
  certificate accepted, under its stated assumptions: ``scan_en`` and
  ``test_mode`` held at 0, the RTL's power-up state free, and no search for
  glitches on clocks and resets.

Before and after
----------------

Release 1.0's figures are those of run signoff-6 (``runs/signoff-6.rst``), the
last whole sign-off of the route-3 grid:

==================================  ==========================  ==========================
Figure                              Release 1.0 (signoff-6)     Release 1.1 (release-2)
==================================  ==========================  ==========================
floorplan                           grid_route3                 grid_compact
die                                 3312.46 x 2088.96 um        3093.04 x 2151.52 um
die area                            6.920 mm2                   6.655 mm2
die ratio                           1.586:1                     1.438:1
starting utilization                25.0%                       27.9%
column gaps                         180, 180, 180 um            90, 70, 140 um
street                              197.56 um                   259.66 um
setup slack at ss                   +1.142 ns                   +0.402 ns
setup slack at tt / ff              +2.525 / +3.119 ns          +2.379 / +3.050 ns
hold slack at ss / tt / ff          +0.297/+0.177/+0.111 ns     +0.446/+0.189/+0.098 ns
shift mode setup / hold             +10.521 / +0.110 ns         +10.361 / +0.098 ns
clk insertion over every sink       4.123 ns                    4.245 ns
clk skew over every sink            0.472 ns                    0.620 ns
reg_clk insertion / skew            2.281 / 0.219 ns            2.192 / 0.239 ns
parasitics within 10%, met1 to 4    97.9, 96.9, 99.0, 97.5%     98.8, 98.6, 99.0, 98.6%
margins at place, tree, route       1.515, 0.975, 1.007 ns      1.463, 0.859, 0.328 ns
idle power                          4.17% of 57.01 mW           4.10% of 56.42 mW
power, workload                     254.2 mW                    255.0 mW
static IR drop                      0.68% (12.2 mV)             0.63% (11.4 mV)
wire                                4.11 m                      4.26 m
cells placed / cell area            59,178 / 0.676 mm2          59,243 / 0.672 mm2
gate-level runs                     24 of 24                    24 of 24
mutants, all / control              86.7% / 90%                 86.7% / 90%
DRC / LVS                           0 / pass                    0 / pass
ECO                                 3 rounds, 764 um detours     clock step, no detour
layout, floorplan to GDS            28.5 min                    7.8 min
==================================  ==========================  ==========================

Setup at ss fell from +1.142 to +0.402 ns. The worst path now runs inside the
ridge filter, from ``centre_g2`` through four full adders to ``ryy_outer``,
whose cells sit in the free slot and the street at a higher density than in
release 1.0. It still meets the period with the checkpoints' margins of 10, 6
and 3%. The clock's insertion and skew rose by 0.12 and 0.15 ns and stay within
4.5 and 0.7 ns. Power and IR drop are estimates, because the SRAMs' power is
only what their Liberty and the limits give, and the SRAM timing views are
typical only.

Own checks
----------

The own checks that ``make signoff`` ran after the command, on its extraction:

.. code-block:: text

   clock-check: clk_insertion_ns               4.245      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.620      limit <= 0.7   pass
   clock-check: reg_clk_insertion_ns           2.192      limit <= 4.5   pass
   clock-check: reg_clk_skew_ns                0.239      limit <= 0.7   pass
   parasitics-check: met1    1081 nets,   1068 within 10%,  98.8%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met2    1403 nets,   1383 within 10%,  98.6%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met3    1768 nets,   1750 within 10%,  99.0%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met4    1469 nets,   1448 within 10%,  98.6%  limit >= 90%  median estimate/extracted 1.000  pass
   checkpoint-margin: place         setup slack  1.463 ns  limit >= 0.952 ns (10% of 9.52 ns)  pass
   checkpoint-margin: cts           setup slack  0.859 ns  limit >= 0.571 ns ( 6% of 9.52 ns)  pass
   checkpoint-margin: route_global  setup slack  0.328 ns  limit >= 0.286 ns ( 3% of 9.52 ns)  pass
   power-check: idle 2.316 mW against full load 56.419 mW: 4.10%, limit 15%  pass
   scan-check: PASS
   floorplan-check: starting_utilization_pct           27.9           limit 55 +- 2                FAIL (pending)
   floorplan-check: die_area_mm2                       6.655          limit <= 7.0                 pass
   floorplan-check: die_aspect_ratio                   1.438          limit 1.4 +- 0.1             pass

The reset check passed (``BENCH PASS``), and so did the self-tests of the scan,
power, clock, parasitics and margin checks, each of which failed its damaged
inputs as expected. The floorplan check passed but for its pending row, the
55% starting utilization. ``make handoff-doc``, run afterwards in the same
clone, rewrote the six tables of ``doc/integration.rst`` from the run's
hand-off views.

CI
--

``.ci/run`` with an empty HOME, in a clean clone of commit cb48a9e (this
record's commit) with ``build`` linked to an empty folder, passed in 13.0
minutes, with the checks on the RTL beside the layout, and built the same final
DEF as final-8 (equal SHA-256). Release 1.0's CI took 27.5 minutes on the same
machine, 14.7 of them in the ECO's three rounds (``runs/signoff-6.rst``).

Targets of release 1.1
----------------------

=====================================  =============================  ==============
Target                                 Release-2                      Result
=====================================  =============================  ==============
die ratio 1.4 +- 0.1                   1.438                          met
die area below 6.92 mm2 (aim 6.36)     6.655 mm2                      met, aim missed
starting utilization above 25.0%       27.9%                          met, aim missed
(aim 31.5%)
every check that signoff-6 passed      27 passed, open only goals     met
own checks of signoff-6                all pass but the 55% row       met
no ECO detours of nets not given       8 nets given, 0 others moved   met
=====================================  =============================  ==============

The aims of 6.36 mm2 and 31.5% were not reached. The compact grid's width is four
SRAM columns and 300 um of gaps, of which gap 3 needs 140 um for both strips'
crossings, and its street holds the logic that the blocked gaps no longer take,
at 51% of its rows. A street at 54% left the clock tree's leaves no room (run
fc-4 in ``runs/floorplan-2.rst``).
