Release 2.0 layout trials
=========================

Release 2.0 was laid out from synthesis of the RTL with release 1.2's function
and the revision tie cells (45,266 cells and 12,539 registers after synthesis),
in runs r20-1 to r20-9 of ``make final`` on 8 threads. Each run changed what the
one before it showed wrong. Setup figures are the flow's checkpoints, with the
placement, tree, global-route and detailed-route (after the ECO stage) slacks in
ns, against margins of 0.952, 0.571 and 0.286 ns at the first three.

==========  ==================================================  ==============================================
Run         Change against the run before                       Result
==========  ==================================================  ==============================================
r20-1       spare groups (one mix of 29 cells) chosen from the  1.473 / 0.839 / 0.816 / 0.361; 56 groups;
            first global placement, covered to 125 and 285 um,  ``check-spares``: 240 near registers over 140 um
            then the timing-driven placement round them         from a spare, since the second placement moved
                                                                the registers by a median of 60 um (90th
                                                                percentile 113 um)
r20-2       groups after the timing-driven placement; join      1.538 / 1.056 / 0.956 / 0.873; 60 groups;
            groups; clkbuf_4 and a delay cell in the general    one near register 122.8 um from a group against
            mix (review R1 to R6); limits 120 and 350 um to     120 um, in a gap where no group fits
            group centres
r20-3       near limit 125 um, cover at 115 um                  1.538 / 1.121 / 0.430 / 0.350; 60 groups, 1,818
                                                                cells; ``check-spares`` passes; die 3093.04 x
                                                                2156.96 um, one street step taller than release
                                                                1.1's; whole sign-off (below)
r20-4       ECO rounds start on pins within 10% of a limit      same layout to the ECO stage, which upsized 7
                                                                drivers; 0.351
r20-5       compact grid sized at 28.1%, back to 3093.04 x      the tree stage stopped: the tree builder gave
            2151.52 um                                          up its limits (CTS-0914), register clock pins
                                                                at up to 0.184 ns against 0.15
r20-6       leaf buffers over the 0.115 ns aim sized up         1,247 buffers sized; branches at 0.904 ns of
                                                                slew and 0.756 ns of skew; stopped
r20-7       only leaves over the 0.15 ns limit sized up         141 buffers, worst pin 0.150 ns on placement
                                                                estimates, no room for extraction; not kept
r20-8       leaves over 0.135 ns sized up                       started in the same folder while r20-7 still
                                                                ran, so the two runs overwrote each other's
                                                                checkpoints; its tree stage alone is used:
                                                                383 buffers sized, worst pin 0.135 ns
r20-9       r20-8's settings, alone in a folder of its own      383 buffers, worst pin 0.135 ns; 1.134 / 0.803
                                                                / 0.520 / 0.587, hold +0.092; 62 groups, 1,880
                                                                cells, 12,882 um2 (1.88%); the ECO stage found
                                                                no pin within 10% of a limit; whole sign-off
                                                                (below)
==========  ==================================================  ==============================================

Runs r20-3 and r20-9 show how far the detailed-route slack moves between
placements of one netlist: 0.350 and 0.587 ns. Both met the checkpoint margins.
A run repeats exactly on 8 threads: r20-4 gave r20-3's figures up to its ECO
stage, and r20-9 gave r20-8's placement and tree.

Sign-off of r20-3
-----------------

``signoff run signoff/edc.toml`` on r20-3 ended SIGNOFF FAIL on one check:
electrical, with two pins of one repair pair over the 1 ns slew limit at ss::

   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew14648/A 1.113 ns (at most 1), load_slew14647/X 1.109 ns (at most 1)

A buf_2 at (517.5, 960.2) um drove a buf_4 at (716.7, 739.8) um for the line
buffer LB5. The flow's extraction read the same pin at 0.993 ns, and its ECO stage
ran a round only for a pin over a limit. Setup at ss was +0.362 ns and hold
+0.078 ns. DRC, LVS and every other check passed.

Sign-off of r20-9
-----------------

``signoff run signoff/edc.toml -D flow=build/r20f --record`` on r20-9 ended
SIGNOFF OPEN, 28 checks passed and only the goals open (the 5.7 mm2 outline)::

   figures: ... synth_cells=45251 die_area_um2=6.6547e+06 cell_area_um2=6.8395e+05 wire_length_um=4.1935e+06 power_mw=252.01 period_ns=9.52 setup_slack_ns=0.84022 hold_slack_ns=0.063375 ...
   SIGNOFF OPEN edc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss was +0.840 ns, against the flow's 0.587 ns at the same layout. The
worst path runs from the core reset synchronizer's second stage through the
reset's buffer tree, about 20 buffers and 6 ns across the die, to the enable of
the record output's clock gate, which is checked at the gated clock's early edge
at the gate. Hold was +0.381, +0.144 and +0.063 ns at ss, tt and ff in both
modes. The own checks on r20-9 passed: clock (clk 4.191 ns insertion and
0.517 ns skew with the SRAM pins, reg_clk 2.293 and 0.364 ns), parasitics
(98.7, 98.4, 99.5 and 98.2% on met1 to met4), margins, floorplan and scan, idle
power (4.30%), spares and the equivalence run. The figures were recorded in
``runs/signoff.csv`` for the release run to be held to.

Global route of r20-9 ended with no overflow (``GRT-9038: Overflow: 0 tracks on
0 gcell edges``), and ``flow/congestion_map.py`` drew no gcell over capacity. The
placement picture and the ringed spare groups were read on r20-3 and r20-9: the
near groups stand along the street and the join groups in one cluster beside
the region grower at about (1,586, 1,065) um.

Street and pool
---------------

The placements of release 1.1 (release-2's flow) and release 2.0 fill
the street's rows, between SRAM rows R2 and R3, as follows (cell area of the
placed DEF over row area, y from 930 to 1200 um):

==============  =========  ======  =====  ===========
Placement       Logic      Spares  Taps   After tree
==============  =========  ======  =====  ===========
1.1, release-2  51.1%      0       1.7%   54.5%
2.0, r20-9      51.2%      1.15%   1.7%   55.5%
==============  =========  ======  =====  ===========

The figures are those of ``checks/spares/street_fill.py`` (``make street-fill``) on
``5_place.def`` and ``6_cts.def`` of release 1.1's flow and of r20-9, whose release 2.0
flow ``make`` rebuilt with the same DEFs. Run r20-3 had been counted at 50.9% of logic
and 1.17% of spares by a script that was not kept, and its DEFs are gone, so that row is
left out. No logic left the street for the
pool; its 1.2 points came from the street's slack, and the tree met its targets
on r20-3, one street step taller, without the leaf sizing. At 28.1% (r20-5 on) the street is 6.9 um
shorter again, holds 51.2% of logic and 1.15% of spares (r20-9), and the tree
needed 383 leaf buffers sized up.
