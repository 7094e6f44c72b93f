floorplan-1: floorplans at and below 55% starting utilization
==============================================================

Every run here took the netlist of the RTL of commit 18e968f (43,898 cells, 0.565
mm2 of cells after the scan swap) from the floorplan through global routing on 4
threads, with the floorplan script of this record and the flow of commit
4cb5009 otherwise. Utilization is the specification's: cells and taps over the
core less the SRAMs and a 5 um halo round each. The overflow is the router's
total over all gcell edges after its last congestion round, before any repair.

Why every floorplan has four rows of four
-----------------------------------------

The SRAMs may stand in N, FN, S and FS only. A 512x32 SRAM is 683.1 um wide, so
a die within the 5.7 mm2 goal and no wider than 1.5:1 (at most 2924 um) holds
four SRAMs side by side, and fifteen SRAMs need four rows. Each SRAM has data
pins on both its long edges: the south edge carries port 0 (din0, dout0, mask,
about 40 pins on a line buffer and 70 on a strip bank), the north edge port 1's
read data (35 pins). Every row therefore needs a channel above and below it,
which gives five bands: the south edge channel, the south back channel, the
street, the north back channel and the north edge channel. The floorplans
differ in which SRAM goes where, which edge faces which band, and how the width
is shared between column gaps and bands. Turning SRAMs by 90 degrees, as a way
round the four rows, was not tried: the architecture allows N, FN, S and FS
only, and a turned SRAM's met4 supply ring would run parallel to the met5
straps instead of under them.

Three floorplans at 55%
-----------------------

Each was sized by the rows' area to 55% and came to 53% by the definition
above. None routed.

==============  ==========================================  =======  ==========  ========
Floorplan       Arrangement                                 Util.    Die (mm2)   Overflow
==============  ==========================================  =======  ==========  ========
route-1 (grid)  line buffers west, strips in two 2x2        55%      5.58        55,239
                clusters east, 60 um gaps (run route-1)     (rows)
banded          strips B in R1 and A in R2 facing the       53.1%    5.53        95,742
                south back channel, line buffers in R3
                and R4 facing the north back channel, free
                slot in R3 for the filter, 30 um gaps
spine           the route-1 grid with one 80 um spine       53.3%    5.53        75,017
                between columns 2 and 3 and 10 um gaps
                elsewhere
open_strips     as banded, but the free slot in R2 beside   53.1%    5.53        94,117
                the strip processor and one strip bank in
                R3
==============  ==========================================  =======  ==========  ========

The router used 55 to 59% of all tracks on average, against 21% on the routed
route-3, and more than a third of the die was over capacity. The maps
(``runs/floorplan-1.png``, drawn by ``flow/congestion_map.py``; SRAMs blue,
cells green, gcells over capacity yellow to red) show the overflow where the
logic is: beside the strip processor in all three, and beside the filter in
banded and open_strips. The layers met1 to met4 outside the SRAMs give about
1.3 mm2 of routing area at 55%, and the design's 4 m of routed wire (route-3)
does not fit in it at the densities the placer reaches round the strip
processor and the filter. The miss stays listed in ``signoff/pending`` with
these figures.

.. image:: floorplan-1.png
   :width: 720
   :alt: Congestion maps of banded, spine and open_strips at 55%, and of the
         chosen floorplan and the route-3 grid

Search for the densest floorplan that routes
--------------------------------------------

From there, each step changed what the last map blamed. Bands, gaps and the
utilization target below are those of the floorplan log of each run.

=========  =====================================================  =====  ======  =====  ========
Run        Change                                                 Util.  Die     Ratio  Overflow
=========  =====================================================  =====  ======  =====  ========
grid46     route-1 grid, 50 um gaps                               44.8%  5.74    1.49   51,180
banded46   banded at the 5.7 mm2 goal                             44.7%  5.75    1.43   60,601
grid35     route-1 grid, 80 um gaps                               34.3%  6.17    1.47   18,372
bo40       banded, south back channel 184 um for the strip        38.1%  5.99    1.43   9,034
           processor, 50 um gaps
gw38       route-1 grid, 100 um gaps                              37.0%  6.03    1.56   15,179
oa         bo40 with no rows in the gaps                          37.9%  5.99    1.43   15,097
ob         oa with 80 um gaps                                     34.0%  6.17    1.47   4,062
oc         route-1 grid, 80 um gaps, no rows in the gaps          39.5%  5.92    1.53   32,890
p1         ob with 115 um north back channel for the filter       33.7%  6.19    1.47   1,858
r1         p1 with the columns mirrored, so that gap 2 faces      33.7%  6.19    1.47   2,733
           the port 1 edges (6 pins) instead of port 0 (10)
r2         r1 at 32%                                              31.5%  6.32    1.44   1,382
r4         route-3 grid in this script (180 um gaps)              24.5%  6.92    1.59   2
=========  =====================================================  =====  ======  =====  ========

Two findings decided the later runs. First, cells that the placer put in the
rows of a column gap reached the rest of their logic only round the SRAMs, and
drew horizontal overflow across the SRAM beside them (bo40: 24 nets made the
lines across strip bank a1). Removing the gaps' rows took that away but
crowded the bands at the same die (oa). Second, the remaining overflow sat at
the SRAM corners on column gap 2, where the line buffers' port 0 controls
(10 pins) met the filter's traffic from the free slot; mirroring the columns
put the port 1 corner (6 pins) there instead.

Runs that changed one thing and came out worse are recorded for what they
show about the spread between runs rather than a cause: p3 (p1 at 32%, 6,524),
q1 (north edge channel 46 um, 6,913), q2 (q1 with 100 um gaps, 3,863), p1m
(mouth blockages 40 um deep, 10,692), p1u (p1 at 33%, 8,694), r3 (r1 with 100
um gaps, 3,862), s1 (r2 with a 46 um north edge channel and an 87 um street,
4,183), s2 (r2 with mouth blockages 40 um wider than the gaps, 2,125) and s3
(r2 at a placement density of 0.42, 3,237). Between runs that differ by one
band step the overflow moved by a factor of two or more, so no single run
decides a small change.

r2 and the netlist with the D7 to D9 fixes
------------------------------------------

r2 was committed first (e86a284). The RTL fixes for D7 to D9 then added 1,028
cells (578,248 um2 after the scan swap, 2.4% more), which widened the south back
channel by one step, and the new tree stage of commit d34ca2d took effect. The
same arrangements, on 6 threads:

=========  ===============================================  =====  ======  =====  ==========  ==========
Run        Arrangement                                      Util.  Die     Ratio  Edges over  Setup at
                                                                                  after        global
                                                                                  repairs      route
=========  ===============================================  =====  ======  =====  ==========  ==========
fp-w1      banded_mirror (r2)                               31.5%  6.36    1.43   3,366       -0.998 ns
fp-w2      banded_clusters: each strip's banks in a 2 x 2   31.5%  6.36    1.43   2,875       -0.703 ns
           cluster, so that a strip's clock gate drives no
           branch across the die
fp-g1      grid_route3, the grid of route-3                 24.5%  6.92    1.59   0           \-
=========  ===============================================  =====  ======  =====  ==========  ==========

The tree stage on banded_mirror reached 4.384 ns of insertion with 13 to 24
stages and a worst sink slew of 0.168 ns, because strip A's port 0 gate drives
four banks across the whole die; the clusters took that to 4.27 ns, 0.36 ns of
skew and 12 to 16 stages, but a worst sink slew of 0.222 ns. Detailed routing
of fp-w1 went from 86,082 violations to 3,307 in thirteen rounds, rose to 7,832
and stood at 4,622 after sixteen when it was stopped; fp-w2 stood at 32,262
after six rounds when it was stopped.
fp-g1 routed globally with no edge over, and its tree met 4.230 ns and 0.201 ns
at the tree stage.

The chosen floorplan
--------------------

The route-3 grid is kept (``grid_route3`` in ``flow/settings.tcl``): 24.5%
starting utilization on 3312 x 2089 um (6.92 mm2, 1.59:1), with no gcell edge
over capacity after global routing. It misses the 55%, the 1.4:1 ratio and the
5.7 mm2 outline goal, all listed in ``signoff/pending``. The banded arrangement
(r2) routed at 31.5% and 1.44:1 on the netlist of 18e968f, with 741 edges over
after global routing, which detailed routing cleared in seven rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35534.
   [INFO DRT-0199]   Number of violations = 1148.
   [INFO DRT-0199]   Number of violations = 256.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

An independent review of that arrangement (F1 to F5 in
:doc:`../doc/design_review`) found the same limits: the street could not hold its
logic, no module was held to its band, and nets crossed the SRAM rows.
