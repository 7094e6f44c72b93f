Runs
====

Each row is one run of the flow on the full design at the specification's
9.52 ns. Slacks are at ss_100C_1v60 with OCV derates and uncertainty, from the
flow's own checkpoint reports, before any sign-off run. A run that decided
something has a record of its own, linked in the last column. Mutant draws are
recorded in :doc:`mutants-1`, and the whole sign-off runs in :doc:`signoff-2`, :doc:`signoff-3`, :doc:`release-1`, :doc:`route-4` (signoff-4), :doc:`route-5` (signoff-5), :doc:`signoff-6`, :doc:`release-2`, :doc:`release-3`, :doc:`release-4`, :doc:`release-5`, :doc:`release-6`, :doc:`release-7`, :doc:`release-8`, :doc:`release-9`, :doc:`release-10` and :doc:`release-11`. The clock-tree trials clk-0 to clk-11 ran the tree stage alone and are in :doc:`clock-1`.
Rows named fp-NAME are the floorplan trials of :doc:`floorplan-1`, on 4 threads, and rows
named fc-N those of the compact grid in :doc:`floorplan-2`, on 8 threads unless the row says
otherwise, each with the slack of the last checkpoint that the trial reached (estimates,
not extracted, before the detailed route). Rows named eco-N are release 1.2's ECO trials of
:doc:`eco-1`, with the flow's extracted figures of the last stage reached, and rows named
r20-N release 2.0's layout trials of :doc:`spares-1`. Release 2.1's change-stage trials
j21-1 to j21-31 ran the change stage alone and are in :doc:`eco21-1`. Rows named r30-N are
release 3.0's layout trials of :doc:`release30-1`, with the ECO checkpoint's slack where the
trial reached it; a commit given as an earlier trial and a change is a working tree that
no commit holds. Rows named t31-N are release 3.1's change-stage trials of
:doc:`release31-1`, on release 3.0's final database, with the change stage's extracted
slack. Rows named l40-N are release 4.0's layout runs of :doc:`release40-1`, and l50-N
release 5.0's of :doc:`release50-1`, with the ECO checkpoint's slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Record
   * - synth-1
     - e5a9c4a
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 41,364
     - 0.46
     - :doc:`synth-1`
   * - place-1
     - 8a8a48e less the street rule
     - floorplan (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`place-1`
   * - place-2
     - 8a8a48e
     - placement
     - +1.289
     - 0.00
     - +0.024
     - \-
     - \-
     - 49,364
     - 0.576
     - :doc:`place-1`
   * - place-3
     - e9c9f8b
     - placement
     - +1.443
     - 0.00
     - +0.015
     - \-
     - \-
     - 49,995
     - 0.586
     - :doc:`place-1`
   * - route-1
     - 4472667 with the clock tree and routing stages
     - global route (failed)
     - +1.017 (tree)
     - 0.00
     - +0.100
     - 55,239 tracks
     - \-
     - 49,992
     - 0.593
     - :doc:`route-1`
   * - route-2
     - 7c0177f
     - GDS
     - +0.403
     - 0.00
     - +0.116
     - 6 edges (global)
     - 0
     - 50,336
     - 0.596
     - :doc:`route-1`
   * - signoff-1
     - 7c0177f
     - sign-off (timing, layout, logic in part)
     - -0.476
     - -1.073
     - +0.079 (func), -0.356 (shift)
     - \-
     - 0
     - 50,336
     - 0.596
     - :doc:`signoff-1`
   * - signoff-2
     - 7c0177f (route-2 layout)
     - whole sign-off
     - -0.476
     - -1.073
     - +0.079 (func), -0.356 (shift)
     - \-
     - 4 (npc.2)
     - 50,336
     - 0.596
     - :doc:`signoff-2`
   * - f1-run0 to f1-run5
     - f77ff1a
     - GDS
     - +0.263 (run 5, extracted)
     - 0.00
     - +0.108
     - 6 edges (global)
     - 0
     - \-
     - \-
     - :doc:`route-3`
   * - f1-run6, f1-run7
     - 18e968f
     - global route, detailed route (stopped)
     - -0.697 (run 6, global route)
     - \-
     - +0.114
     - 2 edges (global)
     - not converged (run 7)
     - \-
     - \-
     - :doc:`route-3`
   * - route-3 (f1-run8)
     - 18e968f, flow 2fb8fc3
     - GDS
     - +0.773 (extracted)
     - 0.00
     - +0.104
     - 2 edges (global)
     - 0
     - 56,289
     - 0.654
     - :doc:`route-3`
   * - signoff-3
     - 18e968f, flow 2fb8fc3 (route-3 layout)
     - whole sign-off, SIGNOFF OPEN
     - +1.054
     - 0.00
     - +0.088
     - \-
     - 0
     - 56,289
     - 0.654
     - :doc:`signoff-3`
   * - fp-banded
     - trial of e86a284
     - global route
     - +0.347 (cts)
     - 0.00
     - +0.101
     - 95,742
     - \-
     - 53,858
     - 0.627
     - :doc:`floorplan-1`
   * - fp-spine
     - trial of e86a284
     - global route
     - +0.514 (cts)
     - 0.00
     - +0.100
     - 75,017
     - \-
     - 54,885
     - 0.637
     - :doc:`floorplan-1`
   * - fp-open_strips
     - trial of e86a284
     - global route
     - +0.953 (cts)
     - 0.00
     - +0.100
     - 94,117
     - \-
     - 55,332
     - 0.644
     - :doc:`floorplan-1`
   * - fp-grid46
     - trial of e86a284
     - global route
     - +0.948 (cts)
     - 0.00
     - +0.100
     - 51,180
     - \-
     - 53,703
     - 0.631
     - :doc:`floorplan-1`
   * - fp-banded46
     - trial of e86a284
     - global route
     - +0.820 (cts)
     - 0.00
     - +0.100
     - 60,601
     - \-
     - 53,859
     - 0.633
     - :doc:`floorplan-1`
   * - fp-grid35
     - trial of e86a284
     - global route
     - +0.825 (cts)
     - 0.00
     - +0.100
     - 18,372
     - \-
     - 53,962
     - 0.640
     - :doc:`floorplan-1`
   * - fp-bo40
     - trial of e86a284
     - global route
     - +1.028 (cts)
     - 0.00
     - +0.100
     - 9,034
     - \-
     - 53,879
     - 0.638
     - :doc:`floorplan-1`
   * - fp-bo33
     - trial of e86a284
     - global route
     - +0.933 (cts)
     - 0.00
     - +0.100
     - 9,985
     - \-
     - 52,872
     - 0.623
     - :doc:`floorplan-1`
   * - fp-gw38
     - trial of e86a284
     - global route
     - +0.856 (cts)
     - 0.00
     - +0.100
     - 15,179
     - \-
     - 54,476
     - 0.645
     - :doc:`floorplan-1`
   * - fp-oa
     - trial of e86a284
     - global route
     - +1.035 (cts)
     - 0.00
     - +0.100
     - 15,097
     - \-
     - 53,601
     - 0.638
     - :doc:`floorplan-1`
   * - fp-ob
     - trial of e86a284
     - global route
     - +1.236 (cts)
     - 0.00
     - +0.100
     - 4,062
     - \-
     - 53,105
     - 0.627
     - :doc:`floorplan-1`
   * - fp-oc
     - trial of e86a284
     - global route
     - +0.910 (cts)
     - 0.00
     - +0.100
     - 32,890
     - \-
     - 55,399
     - 0.651
     - :doc:`floorplan-1`
   * - fp-p1
     - trial of e86a284
     - global route
     - +0.968 (cts)
     - 0.00
     - +0.100
     - 1,858
     - \-
     - 54,138
     - 0.638
     - :doc:`floorplan-1`
   * - fp-p3
     - trial of e86a284
     - global route
     - +1.010 (cts)
     - 0.00
     - +0.100
     - 6,524
     - \-
     - 54,516
     - 0.634
     - :doc:`floorplan-1`
   * - fp-q1
     - trial of e86a284
     - global route
     - +0.939 (cts)
     - 0.00
     - +0.100
     - 6,913
     - \-
     - 54,227
     - 0.639
     - :doc:`floorplan-1`
   * - fp-q2
     - trial of e86a284
     - global route
     - +0.856 (cts)
     - 0.00
     - +0.100
     - 3,863
     - \-
     - 53,460
     - 0.625
     - :doc:`floorplan-1`
   * - fp-p1m
     - trial of e86a284
     - global route
     - +0.084 (cts)
     - 0.00
     - +0.100
     - 10,692
     - \-
     - 55,793
     - 0.649
     - :doc:`floorplan-1`
   * - fp-p1u
     - trial of e86a284
     - global route
     - +0.886 (cts)
     - 0.00
     - +0.100
     - 8,694
     - \-
     - 56,119
     - 0.656
     - :doc:`floorplan-1`
   * - fp-r1
     - trial of e86a284
     - global route
     - +0.787 (cts)
     - 0.00
     - +0.100
     - 2,733
     - \-
     - 53,790
     - 0.629
     - :doc:`floorplan-1`
   * - fp-r2
     - trial of e86a284
     - detailed route (probe)
     - +0.421 (route detail)
     - 0.00
     - +0.104
     - 1,382
     - 0
     - 58,918
     - 0.661
     - :doc:`floorplan-1`
   * - fp-r3
     - trial of e86a284
     - global route
     - +0.929 (cts)
     - 0.00
     - +0.100
     - 3,862
     - \-
     - 53,155
     - 0.623
     - :doc:`floorplan-1`
   * - fp-s1
     - trial of e86a284
     - global route
     - +0.931 (cts)
     - 0.00
     - +0.100
     - 4,183
     - \-
     - 53,540
     - 0.624
     - :doc:`floorplan-1`
   * - fp-s2
     - trial of e86a284
     - global route
     - +0.225 (cts)
     - 0.00
     - +0.101
     - 2,125
     - \-
     - 54,298
     - 0.634
     - :doc:`floorplan-1`
   * - fp-s3
     - trial of e86a284
     - global route
     - +1.029 (cts)
     - 0.00
     - +0.100
     - 3,237
     - \-
     - 55,745
     - 0.649
     - :doc:`floorplan-1`
   * - fp-r4
     - trial of e86a284
     - global route
     - -0.610 (route global)
     - -0.72
     - +0.116
     - 2
     - \-
     - 56,515
     - 0.651
     - :doc:`floorplan-1`
   * - fp-v1
     - trial of e86a284
     - global route
     - -1.579 (route global)
     - -153.55
     - +0.036
     - 2,703
     - \-
     - 60,815
     - 0.683
     - :doc:`floorplan-1`
   * - fp-v2
     - trial of e86a284
     - global route
     - -1.604 (route global)
     - -9.38
     - +0.104
     - 2,971
     - \-
     - 60,246
     - 0.675
     - :doc:`floorplan-1`
   * - fp-v3
     - trial of e86a284
     - global route
     - -0.892 (route global)
     - -4.21
     - +0.076
     - 3,970
     - \-
     - 61,494
     - 0.692
     - :doc:`floorplan-1`
   * - fp-w1
     - trial of d34ca2d
     - detailed route, stopped at 4,622 violations
     - -0.998 (route global)
     - -15.11
     - +0.121
     - 3,366
     - \-
     - 64,064
     - 0.719
     - :doc:`floorplan-1`
   * - fp-w2
     - trial of d34ca2d
     - detailed route, stopped at 32,262 violations
     - -0.703 (route global)
     - -0.70
     - +0.088
     - 2,875
     - \-
     - 63,794
     - 0.697
     - :doc:`floorplan-1`
   * - fp-g1
     - trial of d34ca2d
     - global route (stage script stopped on a missing report)
     - +0.924 (cts)
     - 0.00
     - +0.100
     - 0
     - \-
     - 54,221
     - 0.647
     - :doc:`floorplan-1`
   * - final-1
     - 16ae49d
     - global route (stopped: setup)
     - -1.014 (global route)
     - -1.01
     - +0.104
     - 0
     - \-
     - 58,404
     - 0.671
     - :doc:`release-1`
   * - final-2
     - ed01d88 less the ECO margin
     - ECO (stopped: 2 slew pins)
     - +0.532 (detailed route, extracted)
     - 0.00
     - +0.115
     - 0
     - 0
     - 59,156
     - 0.675
     - :doc:`release-1`
   * - release-1
     - 796db2b to 6a46948 (clean clone)
     - whole sign-off, SIGNOFF OPEN
     - +0.537
     - 0.00
     - +0.108
     - 0
     - 0
     - 59,216
     - 0.676
     - :doc:`release-1`
   * - final-3
     - eae61e5
     - ECO round 2 (stopped: not converging)
     - +0.608 (detailed route, extracted)
     - 0.00
     - +0.119
     - 0
     - 0 (detailed route)
     - 59,175
     - 0.675
     - :doc:`route-4`
   * - fp-overhang
     - c19def4, mouth blockages 40 um wider (scratch, 6 threads)
     - detailed route (stopped: 110 violations)
     - +0.519 (global route)
     - 0.00
     - +0.096
     - 0
     - 110
     - 58,275
     - 0.677
     - :doc:`route-4`
   * - eco-first
     - c19def4, ECO nets routed first (scratch, 6 threads)
     - ECO, three rounds
     - +0.809 (ECO, extracted)
     - 0.00
     - +0.119
     - 0
     - 0
     - 59,365
     - 0.676
     - :doc:`route-4`
   * - final-4
     - c19def4
     - final
     - +0.809 (ECO, extracted)
     - 0.00
     - +0.119
     - 0
     - 0
     - 59,370
     - 0.676
     - :doc:`route-4`
   * - signoff-4
     - c19def4 (layout), 9623007 (pending)
     - whole sign-off, SIGNOFF OPEN
     - +0.877
     - 0.00
     - +0.115
     - 0
     - 0
     - 59,370
     - 0.676
     - :doc:`route-4`
   * - final-5
     - 380a2f9
     - ECO round 3 (stopped: extraction refused 7 router shorts)
     - +1.078 (detailed route, extracted)
     - 0.00
     - +0.115
     - 0
     - 7 (ECO round 2)
     - \-
     - \-
     - :doc:`route-5`
   * - final-6
     - ddec6a3
     - final
     - +1.078 (ECO, extracted)
     - 0.00
     - +0.115
     - 0
     - 0
     - 59,178
     - 0.676
     - :doc:`route-5`
   * - signoff-5
     - ddec6a3
     - whole sign-off, SIGNOFF OPEN (goals)
     - +1.142
     - 0.00
     - +0.111
     - 0
     - 0
     - 59,178
     - 0.676
     - :doc:`route-5`
   * - final-7
     - 86a29f4
     - final, in a clean clone (``make signoff``)
     - +1.078 (ECO, extracted)
     - 0.00
     - +0.115
     - 0
     - 0
     - 59,178
     - 0.676
     - :doc:`signoff-6`
   * - signoff-6
     - 86a29f4
     - whole sign-off in a clean clone, SIGNOFF OPEN (goals)
     - +1.142
     - 0.00
     - +0.111
     - 0
     - 0
     - 59,178
     - 0.676
     - :doc:`signoff-6`
   * - eco-diag-1
     - 623c55f, with DEFs written at each ECO round (scratch copy)
     - ECO alone, from final-7's detailed route; the same final DEF
     - +1.078 (ECO, extracted)
     - 0.00
     - +0.115
     - 0
     - 0
     - 59,178
     - 0.676
     - :doc:`signoff-6`
   * - fc-1
     - f64ef64
     - global route (failed: edges over capacity)
     - +0.878 (cts)
     - 0.00
     - +0.100
     - 3,704
     - \-
     - 53,919
     - 0.642
     - :doc:`floorplan-2`
   * - fc-2
     - trial of f64ef64
     - clock tree (failed: SRAM clock pin slew)
     - +1.098 (place)
     - 0.00
     - -0.003
     - \-
     - \-
     - 52,431
     - 0.622
     - :doc:`floorplan-2`
   * - fc-3
     - f16d87a
     - detailed route, stopped at 271 violations
     - +0.517 (route global)
     - 0.00
     - +0.104
     - 0
     - \-
     - 59,029
     - 0.673
     - :doc:`floorplan-2`
   * - fc-4
     - trial of f16d87a, 6 threads
     - clock tree (failed: register clock slew)
     - +1.242 (place)
     - 0.00
     - -0.003
     - \-
     - \-
     - 52,512
     - 0.617
     - :doc:`floorplan-2`
   * - fc-5
     - trial of f16d87a
     - detailed route, stopped at 10 to 99 violations
     - +0.680 (route global)
     - 0.00
     - +0.062
     - 0
     - \-
     - 58,880
     - 0.668
     - :doc:`floorplan-2`
   * - fc-6
     - trial of f16d87a, 6 threads
     - detailed route
     - +0.332 (route detail)
     - 0.00
     - +0.108
     - 0
     - 0
     - 59,247
     - 0.672
     - :doc:`floorplan-2`
   * - fc-7
     - 5fa61c8
     - final
     - +0.332 (ECO, router extraction)
     - 0.00
     - +0.108
     - 0
     - 0
     - 59,247
     - 0.672
     - :doc:`floorplan-2`
   * - fc-8
     - trial of df6add9
     - clock tree, stopped (skew 0.628 ns on estimates)
     - +0.813 (cts)
     - 0.00
     - +0.100
     - \-
     - \-
     - 54,880
     - 0.651
     - :doc:`floorplan-2`
   * - fc-9
     - d9b1c10
     - ECO alone, from fc-7's detailed route
     - +0.332 (ECO, router extraction)
     - 0.00
     - +0.108
     - 0
     - 0
     - 59,243
     - 0.672
     - :doc:`floorplan-2`
   * - final-8
     - d9b1c10
     - final, in a clean clone (``make signoff``); the same DEF as fc-9
     - +0.332 (ECO, router extraction)
     - 0.00
     - +0.108
     - 0
     - 0
     - 59,243
     - 0.672
     - :doc:`release-2`
   * - release-2
     - d9b1c10
     - whole sign-off in a clean clone, SIGNOFF OPEN (goals)
     - +0.402
     - 0.00
     - +0.098
     - 0
     - 0
     - 59,243
     - 0.672
     - :doc:`release-2`
   * - g3-1
     - 78f03f4, ``FLOORPLAN_ARRANGEMENT=grid_route3``
     - final, in a clean clone; the same final DEF as final-7
     - +1.078 (ECO, extracted)
     - 0.00
     - +0.115
     - 0
     - 0
     - 59,178
     - 0.676
     - :doc:`floorplan-2`
   * - eco-1
     - draft of b9a6744
     - ECO change, routed
     - -1.72 (stopped)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`eco-1`
   * - eco-2
     - draft of b9a6744
     - ECO change, routed
     - -5.61 (stopped)
     - \-
     - +0.051
     - \-
     - 0
     - \-
     - \-
     - :doc:`eco-1`
   * - eco-3
     - draft of b9a6744
     - ECO change, detailed route (stopped)
     - \-
     - \-
     - \-
     - \-
     - 11,909
     - \-
     - \-
     - :doc:`eco-1`
   * - eco-4
     - draft of b9a6744
     - ECO change, routed
     - -5.35
     - \-
     - +0.03
     - 346
     - 0
     - \-
     - \-
     - :doc:`eco-1`
   * - eco-5
     - draft of b9a6744
     - ECO, final
     - +0.157
     - 0.00
     - +0.099
     - 0
     - 0
     - \-
     - \-
     - :doc:`eco-1`
   * - eco-6
     - b9a6744
     - ECO, final, sign-off
     - +0.332
     - 0.00
     - +0.089
     - 0
     - 0
     - 59,594
     - 0.675
     - :doc:`eco-1`
   * - eco-7
     - 85cb410
     - ECO, final, sign-off --only
     - +0.332
     - 0.00
     - +0.108
     - 0
     - 0
     - 59,622
     - 0.675
     - :doc:`eco-1`
   * - eco-8
     - draft of 572fee3
     - ECO, final, sign-off --only
     - +0.332
     - 0.00
     - +0.103
     - 0
     - 0
     - 59,622
     - 0.675
     - :doc:`eco-1`
   * - eco-9
     - 572fee3
     - ECO, final, sign-off --only
     - +0.332
     - 0.00
     - +0.110
     - 0
     - 0
     - 59,625
     - 0.675
     - :doc:`eco-1`
   * - release-3
     - 572fee3
     - sign-off of 1.1 and 1.2 (OPEN, goals)
     - +0.357 (sign-off, 1.2)
     - 0.00
     - +0.096
     - 0
     - 0
     - 59,625
     - 0.675
     - :doc:`release-3`
   * - r20-1
     - c83507d
     - ECO, final
     - +0.361
     - 0.00
     - +0.126
     - 0
     - 0
     - 61,402
     - 0.689
     - :doc:`spares-1`
   * - r20-3
     - 9edbb05
     - ECO, final, sign-off (electrical failed)
     - +0.350
     - 0.00
     - +0.082
     - 0
     - 0
     - 60,887
     - 0.682
     - :doc:`spares-1`
   * - r20-5
     - 55156a8 without the leaf sizing
     - clock tree (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`spares-1`
   * - r20-9
     - 55156a8
     - ECO, final, sign-off (OPEN, goals)
     - +0.587 (sign-off +0.840)
     - 0.00
     - +0.092
     - 0
     - 0
     - 60,312
     - 0.684
     - :doc:`spares-1`
   * - release-4
     - 6696231
     - sign-off (OPEN, goals)
     - +0.587 (sign-off +0.840)
     - 0.00
     - +0.063 (sign-off, ff)
     - 0
     - 0
     - 60,312
     - 0.684
     - :doc:`release-4`
   * - release-5
     - 5709c34
     - sign-off (OPEN, goals), exit 0
     - +0.587 (sign-off +0.840)
     - 0.00
     - +0.063 (sign-off, ff)
     - 0
     - 0
     - 60,312
     - 0.684
     - :doc:`release-5`
   * - eco21-2
     - 5bf7cc0
     - release 2.1 change and final (``make eco-final``)
     - +0.584
     - 0.00
     - +0.092
     - 0
     - 0
     - 60,312
     - 0.684
     - :doc:`eco21-1`
   * - release-6
     - 212bcd2
     - both sign-offs (OPEN, goals), own checks of 2.1 mended in 2be9313
     - +0.584 (sign-off +0.838)
     - 0.00
     - +0.063 (sign-off, ff)
     - 0
     - 0
     - 60,312
     - 0.684
     - :doc:`release-6`
   * - r30-1
     - 8416659
     - global route (detailed route stopped)
     - +0.168
     - 0.00
     - +0.103
     - 0
     - \-
     - 67,186
     - 0.739
     - :doc:`release30-1`
   * - r30-2
     - 8416659
     - clock tree, failed (branch slew)
     - +1.413 (place)
     - 0.00
     - \-
     - \-
     - \-
     - 58,387
     - 0.672
     - :doc:`release30-1`
   * - r30-3
     - 5b1c830
     - global route, failed
     - +1.235 (tree)
     - 0.00
     - +0.100
     - 31
     - \-
     - 60,989
     - 0.705
     - :doc:`release30-1`
   * - r30-4
     - 1cd3114
     - global route, failed
     - +0.847 (tree)
     - 0.00
     - +0.100
     - 2
     - \-
     - 60,059
     - 0.702
     - :doc:`release30-1`
   * - r30-5
     - 37aa5af
     - final
     - +0.689
     - 0.00
     - +0.110
     - 0
     - 0
     - 65,613
     - 0.727
     - :doc:`release30-1`
   * - r30-6
     - 6d785d2 and leaf move
     - final
     - +0.689
     - 0.00
     - +0.110
     - 0
     - 0
     - 65,613
     - 0.727
     - :doc:`release30-1`
   * - r30-7
     - r30-6 and early delays
     - final
     - +0.653
     - 0.00
     - +0.110
     - 0
     - 0
     - 65,625
     - 0.727
     - :doc:`release30-1`
   * - r30-8
     - r30-7, spare margin 15 um
     - global route, failed
     - -0.168
     - -0.17
     - +0.091
     - 0
     - \-
     - 66,063
     - 0.731
     - :doc:`release30-1`
   * - r30-9
     - r30-7, spare margin 12 um
     - final
     - +0.828
     - 0.00
     - +0.099
     - 0
     - 0
     - 65,820
     - 0.730
     - :doc:`release30-1`
   * - r30-10
     - af38b40
     - final
     - +0.828
     - 0.00
     - +0.099
     - 0
     - 0
     - 65,850
     - 0.730
     - :doc:`release30-1`
   * - release-7
     - 0e28a3c
     - sign-off FAIL (DRC m3.7), own checks of clock and spares fail
     - +0.689 (sign-off +0.779)
     - 0.00
     - +0.106 (sign-off)
     - 0
     - 1
     - 65,613
     - 0.727
     - :doc:`release-7`
   * - release-8
     - 7fa3fef
     - sign-off OPEN (goals only), every own check passes
     - +0.828 (sign-off +0.781)
     - 0.00
     - +0.087 (sign-off, ff)
     - 0
     - 0
     - 65,850
     - 0.730
     - :doc:`release-8`
   * - t31-1
     - 7dfd6e3 and the first change stage
     - change stage (clocks ideal)
     - +0.687
     - 0.00
     - \-
     - \-
     - 0
     - 65,850
     - 0.730
     - :doc:`release31-1`
   * - t31-2
     - t31-1 and the constraints read
     - final
     - +0.828
     - 0.00
     - +0.099
     - \-
     - 0
     - 65,850
     - 0.730
     - :doc:`release31-1`
   * - t31-3
     - t31-2 and fixed wires held
     - change stage
     - +0.828
     - 0.00
     - +0.099
     - \-
     - 0
     - 65,850
     - 0.730
     - :doc:`release31-1`
   * - t31-4
     - 708dcc6
     - sign-off OPEN (goals only), every own check passes
     - +0.828 (sign-off +0.781)
     - 0.00
     - +0.087 (sign-off, ff)
     - \-
     - 0
     - 65,850
     - 0.730
     - :doc:`release31-1`
   * - release-9
     - eafd91f
     - sign-off OPEN (goals only), every own check passes
     - +0.828 (sign-off +0.781)
     - 0.00
     - +0.087 (sign-off, ff)
     - \-
     - 0
     - 65,850
     - 0.730
     - :doc:`release-9`
   * - l40-1
     - 0d7151b
     - final; sign-off FAIL (electrical: 2 pins over the slew limit)
     - +0.516
     - 0.00
     - +0.096
     - 0
     - 0
     - 66,010
     - 0.739
     - :doc:`release40-1`
   * - l40-2
     - d12eac1 (ECO stage alone, on l40-1's routed database)
     - ECO; sign-off electrical and slack pass (setup +0.653)
     - +0.516
     - 0.00
     - +0.096
     - \-
     - 0
     - 66,011
     - 0.739
     - :doc:`release40-1`
   * - release-10
     - ec33816
     - sign-off OPEN (goals only), every own check passes
     - +0.516 (sign-off +0.653)
     - 0.00
     - +0.086 (sign-off, ff)
     - 0
     - 0
     - 66,011
     - 0.739
     - :doc:`release-10`
   * - l50-1
     - 9d939b1
     - ECO; sign-off slack, electrical, clocks, parasitics, routing, antenna and
       placement pass (setup +0.511)
     - +0.286
     - 0.00
     - +0.108
     - 0
     - 0
     - 66,492
     - 0.731
     - :doc:`release50-1`
   * - l50-2
     - 2bfb071
     - ECO; hand-off model within 86.0 ps of flat timing
     - +0.417
     - 0.00
     - +0.106
     - 0
     - 0
     - 66,377
     - 0.733
     - :doc:`release50-1`
   * - release-11
     - 2bfb071
     - sign-off OPEN (goals only), every own check passes
     - +0.417 (sign-off +0.530)
     - 0.00
     - +0.102 (sign-off, ff)
     - 0
     - 0
     - 66,377
     - 0.733
     - :doc:`release-11`
