floorplan-2: the compact grid of release 1.1
============================================

Every run here took the synthesized netlist of release 1.0 (578,248 um2 of cells
after the scan swap) through the flow of its commit with the arrangement
``grid_compact`` of ``flow/settings.tcl``. The slots and orientations are those
of the route-3 grid, and the runs changed the gaps, the street and what the
placer may use, as each run's maps and paths showed. fc-4 and fc-6 ran on 6
threads, the others on 8. Overflow is the count of gcell edges over capacity
after the global-route stage's repairs, and setup is the stage's checkpoint at
ss_100C_1v60 (3% of the period, 0.286 ns, is its margin).

=====  ========================  ======  =====  =====  ========  =========================  =========
Run    Change                    Die     Ratio  Util.  Edges     Setup at placement, clock  Ended at
                                 (mm2)                 over      tree, global route (ns)
=====  ========================  ======  =====  =====  ========  =========================  =========
fc-1   plan after review:        6.570   1.437  29%    3,704     1.420, 0.878, \-           global
       gaps 90, 90, 120 um with                                                             route
       rows, street 245.86 um
fc-2   no gap rows, east margin  6.656   1.438  28%    \-        1.098, \-, \-              clock
       20 um wider, street                                                                  tree
       259.66 um
fc-3   rows in the gaps kept,    6.656   1.438  28%    0         1.061, 0.845, 0.517        detailed
       gaps blocked for global                                                              route
       placement                                                                            (stopped)
fc-4   fc-3 with gap 2 at 75 um  6.581   1.440  29%    \-        1.242, \-, \-              clock
       and street 245.86 um                                                                 tree
fc-5   fc-3 with gaps 90, 70,    6.655   1.438  28%    0         1.396, 0.864, 0.680        detailed
       140 um                                                                               route
                                                                                            (stopped)
fc-6   fc-5 with the SRAM        6.655   1.438  28%    0         1.463, 0.859, 0.328        detailed
       corners at each mouth                                                                route
       kept clear
fc-7   fc-6 on 8 threads         6.655   1.438  28%    0         1.463, 0.859, 0.328        final
fc-8   fc-7 with the tree's      6.655   1.438  28%    \-        1.463, 0.813, \-           clock
       branch slew bound at                                                                 tree
       0.4 ns                                                                               (stopped)
fc-9   ECO alone on fc-7's       6.655   1.438  28%    \-        as fc-7                    final
       detailed route, with the
       clock step
=====  ========================  ======  =====  =====  ========  =========================  =========

fc-1
----

The router used 24.4% of the tracks (met1 18.3%, met2 28.0%, met3 31.9%, met4
20.6%) and left 3,704 gcell edges over capacity, 2,299 of the overflow on met2
and 2,141 on met4. The congestion map put all of it beside R2, at the mouths
of the three gaps into the street and down gap 3 and the east margin, with
some routes pushed through the edge gcells of strip bank B1. The route guides
across the middle of R2 counted 458 nets in gap 3, against about 391 vertical
tracks, 318 in gap 1 and 291 in gap 2. Of gap 3's 458, 203 started and ended
within the row's height. They were the wires of the 57,000 um2 of cells that
the placer had put in the gaps' rows, so the gaps' tracks went to local wiring
rather than to the crossings that the plan had sized them for. The east margin
carried 76 crossings against about 66 tracks.

fc-2
----

With no rows in the gaps, the cells went to the street (62.5% of the cell
area) and the free slot, and the east margin was made 20 um wider. The clock
stage then missed its slew target: SRAM clock pins face the gaps (the ``clk0``
pins on the control side), and with no rows there the tree's last buffers
stood in the bands. B3's ``clk0`` read 0.169 ns against the 0.15 ns bound after
the balancing delay cells, and A0's ``clk1`` 0.154 ns after the tree was built.

fc-3
----

The rows went back into the gaps, and soft placement blockages over each gap's
whole height kept global placement out of them. The gaps then held under 2,000
um2 of cells, mostly repair and clock buffers beside the SRAM pins, and the
tree met 3.471 ns of insertion, 0.226 ns of skew and 0.119 ns of slew. The
router used 23.6% of the tracks (met1 17.3%, met2 27.5%, met3 31.2%, met4
19.3%) with no edge over capacity, and setup was +0.517 ns. The guides gave 350
nets through gap 3 beside R2 (90% of its tracks) and 300 beside R3.
Detailed routing went from 6,445 violations to 123 in 48 rounds, all but 52 of
them at the mouth of gap 3 under strip bank A0 and A1. After the antenna
repair, whose check found 930 nets over the rules, a second call rose from 230
to 793 violations, and the run was stopped.

fc-4
----

Gap 2 carried 154 nets beside R2, about half its tracks, so fc-4 narrowed it to
75 um and went back to a street of 245.86 um (6.581 mm2). The street then held
391,000 um2 of cells on 720,000 um2 of rows (54%), and the clock stage missed
its slew bound at a strip processor register (0.182 ns) because the leaves
found no room beside their sinks. This is the densest street that the tree
allows.

fc-5
----

Gap 3 took 20 um from gap 2 (gaps 90, 70 and 140 um), for the strip A and B
crossings that crowded it in fc-3. Gap 3 then carried 316 nets beside R2 and
308 beside R3, about 70% of its tracks, and gap 2 131 beside R2, and global
routing again left no edge over with +0.680 ns. Detailed routing came down to
between 10 and 99 violations after 40 rounds, but stayed there for 30 more, and
every one of them lay within 7 um of the south-west corner of strip bank A1,
where gap 3's wires turn into the street past A1's ``csb0``, ``clk0`` and
``web0`` and the first pins of its port 0 edge. The run was stopped.

fc-6
----

Each mouth's soft blockage now also reaches 40 um beyond the gap into the band,
under the corners of both SRAMs. Global routing left no edge over, using 24.1%
of the tracks (met1 19.0%, met2 27.9%, met3 31.5%, met4 18.5%), with +0.328 ns
of setup and 3.710 ns of insertion, 0.200 ns of skew and 0.120 ns of slew.
Detailed routing reached no violations in 37 rounds, and no net broke the
antenna rules afterwards. The worst register path at the detailed-route
checkpoint (+0.332 ns) runs inside the ridge filter through four full adders,
from ``centre_g2`` to ``ryy_outer``.

fc-7
----

fc-7 ran fc-6's scripts on 8 threads, the thread count of ``make``, from the
floorplan to the GDS in 6.4 minutes of stage time. Every checkpoint and the
detailed route's violation count in each round equalled fc-6's. The draft's
repair before the detailed route found 126 pins within 20% of a slew or load
limit and none over, and the detailed route ended with no violations in 37
rounds. The ECO's first round then found 72 pin checks within its margins and
none over a limit, so it made no edit and routed nothing, and its final DEF is
the detailed route's byte for byte (SHA-256 82b7183b...). No net was rerouted
that the ECO had not been given. In release 1.0 the ECO took three rounds, and
its reroutes beside strip bank A1's corner took nets that it had not been given
far round, among them ``_002043_`` from 120 to 764 um (run eco-diag-1 in
:doc:`signoff-6`).

.. code-block:: text

   eco: round 1, 72 pin checks within 20% of a slew or 20% of a load limit, 0 over it, setup 0.332 ns, hold 0.108 ns before the edits
   eco: nothing to fix in round 1
   eco: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets

The clock on sign-off's extraction
----------------------------------

``signoff run --only slack,electrical`` on fc-7 passed both (setup +0.402 ns at
ss, hold +0.098 ns), but the own clock check on its extraction failed:

.. code-block:: text

   clock-check: clk latest   4.473 ns at u_strip_store.u_b3.u_macro/clk1
   clock-check: clk earliest 3.624 ns at u_line_store.u_buf3.u_macro/clk1
   clock-check: clk registers from 3.673 to 4.116 ns
   clock-check: clk_skew_ns                    0.848      limit <= 0.7   FAIL

The four latest sinks were the ``clk1`` pins of the strip banks in column 4
(4.417 to 4.473 ns), each behind a delay cell that the tree stage had added to
bring it to the registers' mean on placement estimates. Their branch from the
strip read gate in the street runs through a net of 2,546 um (881 um of it on
met3) from the street to both the back south and the edge north channel, at
0.61 ns of slew, because the placement estimate draws it straight through the
SRAMs of column 4 while the route must go round them to gap 3 or the east
margin. fc-8 lowered the tree's bound on branch slew from 0.6 to 0.4 ns, so
that such nets get repeaters, but the repeaters spread the registers at the
tree stage itself to 0.628 ns of skew on estimates (3.556 to 4.184 ns), and the
run was stopped.

fc-9 added a step to the ECO instead: on its own extraction it takes out the
delay cell of every SRAM clock pin that arrives after the latest register. On
fc-7's detailed route it took out the four in column 4 (4.216 to 4.277 ns on the
ECO's extraction, against 3.989 ns at the latest register), routed the eight
nets with no violation, and changed neither setup nor hold. On sign-off's
extraction the clock check then passed:

.. code-block:: text

   clock-check: clk latest   4.245 ns at u_strip_store.u_a1.u_macro/clk1
   clock-check: clk SRAM clock pins from 3.624 to 4.245 ns
   clock-check: clk_insertion_ns               4.245      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.620      limit <= 0.7   pass

The parasitic estimates of fc-7 against sign-off's extraction were within 10%
for 98.8%, 98.6%, 99.0% and 98.6% of the long nets on met1 to met4.

Release 1.0's grid by name
--------------------------

Run g3-1 ran ``make FLOORPLAN_ARRANGEMENT=grid_route3 final`` in a clean clone of
commit 78f03f4, on 8 threads. Its floorplan, clock tree, detailed route and
final DEF equal those of release 1.0's layout final-7 (:doc:`signoff-6`) byte
for byte (final DEF SHA-256 ff019586...). The ECO's clock step took out no
delay cell there, and its three repair rounds found 54, 30 and 10 pin checks
over a limit, as in final-7.

Where the cells went
--------------------

``flow/band_report.py`` on fc-6's placement, against release 1.0's clock-tree
database (final-7):

==================  =============  ==============
Place               Release 1.0    fc-6
==================  =============  ==============
street              255,322 um2    391,940 um2
free slot and gaps  207,110 um2    157,685 um2
beside R3
gaps beside R2      100,887 um2    803 um2
back south          21,320 um2     25,723 um2
back north          26,817 um2     37,142 um2
==================  =============  ==============

The named cells of each module stayed where the plan expected them: the strip
processor's 102,472 of 103,024 um2 in the street, the filter's in the street
(41,801) and the free slot (31,760), the register file's in the free slot
(13,801) and the back north channel (6,259), and the record builder and output
in the street.

What limits the outline
-----------------------

The width is four SRAM columns and 300 um of gaps, and gap 3 needs 140 um for
the crossings of both strips' banks beside R2 and R3. The height is four rows
and the bands, and the street holds the logic that the blocked gaps no longer
take: at 54% the clock tree found no room for its leaves (fc-4), and at 51%
(fc-3 to fc-6) it met its targets. The compact grid therefore stops at 6.655
mm2 and 1.438:1, about 28% starting utilization, short of the 6.36 mm2 and
31.5% at which the banded arrangement once routed and far from the
specification's 55%.
