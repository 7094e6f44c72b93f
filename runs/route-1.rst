route-1 and route-2: clock tree and routing
===========================================

route-1 took the place-3 floorplan (55.0% starting utilization, 60 um column
gaps, 45.76 um back channels) through the clock tree and into global routing.
The clock tree met its targets and the 6% checkpoint margin:

.. code-block:: text

   clock_tree: cts  clk      sinks 10887  macro_sinks 30  insertion 3.804  skew 0.569
   clock_tree: cts  reg_clk  sinks 680    macro_sinks 0   insertion 2.267  skew 0.147
   checkpoint: cts  setup_wns 1.017  hold_wns 0.100  margin 0.571 met

A tree of buffers alone was 12 to 15 stages deep and reached 4.66 ns at the
latest register. Inverters of drive 16 in the trunk brought it to 3.8 ns.

Global routing then failed:

.. code-block:: text

   Total          1435822        664936           46.31%             4 / 11 / 55239
   [INFO GRT-9011] Tightest area (2249.4, 814.2) (2277.0, 841.8) um: 505% of what
   detailed routing can fill; 26.9% of the die is above 100%.
   [WARNING GRT-1285] 1306 nets must cross the edge of the area from (1511.1, 903.9)
   to (2953.2, 1386.9) um, but at these settings the router counts 841 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The layers were 40 to 53% used on average, so the demand was not too large but
too concentrated. The SRAMs block met1 to met4 over their whole area, so every
wire to the strip banks and between the filter array and the line buffers goes
through the column gaps, the back channels and the street. The congestion map
showed the overflow at the mouths of the column gaps and along the street
beside the strip banks. Layer adjustments cannot add tracks to a channel, so
none was tried. Letting the placer spread cells for routing made it slightly
worse (61,813 tracks over).

Trials that widened only the channels, each through global routing:

=====  ===========================================  =========  ==============
Trial  Change from route-1                          Die (mm2)  Overflow
=====  ===========================================  =========  ==============
A      40% utilization, 80 um back channels         5.99       19,079 tracks
C      as A, 120 um column gaps                     6.12       8,261
D      as A, 180 um column gaps                     6.47       3,151
E      as D, 28% utilization (115 um street)        6.65       881
F      as D, 25% utilization (198 um street)        6.93       6 gcell edges
=====  ===========================================  =========  ==============

route-2 takes trial F as the committed floorplan: 180 um column gaps, 80.04 um
back channels and a 197.56 um street on a die of 3313 x 2092 um (6.93 mm2,
1.58:1). The six gcell edges left over capacity after global routing, near
(2401, 1104) um beside strip A bank 1, were cleared by the detailed router:

.. code-block:: text

   route_detail: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets

==========================  =========  =========  ==========================
Checkpoint (ss_100C_1v60)   Setup WNS  Hold WNS   Margin
==========================  =========  =========  ==========================
after placement             +1.490 ns  +0.075 ns  0.952 ns (10%), met
after the clock tree        +1.214 ns  +0.100 ns  0.571 ns (6%), met
after global routing        +0.411 ns  +0.116 ns  0.286 ns (3%), met
after detailed routing      +0.403 ns  +0.116 ns  estimates, not extracted
==========================  =========  =========  ==========================

Global routing repaired 596 antenna violations with 221 diodes, 104 repeaters
and 68 gates. Detailed routing took 193 s on 8 threads, and the whole flow from
synthesis to GDS 5 minutes 22 seconds. The final design has 50,336 cells and
0.596 mm2 of cell area.

What was given up: the starting utilization is 24.8% against the
specification's 55%, and the die's ratio is 1.58:1 against 1.4:1. Both stand in
``signoff/pending``. The specification's outline was drawn for 85,000 cells; the
design has 41,394 after synthesis, and its channels, not its cell area, set the
die. The least die that routes lies somewhere between trials E and F and was not
searched further. The back channels of 80.04 um are not a whole number of
6.9 um steps, so 11 SRAM top edges stand 0.22 um off the grid offset that the
floorplan check holds; that too is listed, and the next floorplan takes
80.26 um.
