Runs
====

Each row is one run of the flow on the full design at the specification's
9.52 ns. Slacks are at ss_100C_1v60 with OCV derates and uncertainty, from the
flow's own checkpoint reports, before any sign-off run. A run that decided
something has a record of its own, linked in the last column. Mutant draws are
recorded in :doc:`mutants-1`, and the whole sign-off runs in :doc:`signoff-2` and :doc:`signoff-3`.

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
