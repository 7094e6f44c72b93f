release-1: the release run of 1.0
==================================

The release run took a clean clone of the repository with an empty ``build``
folder and ran ``make signoff SIGNOFF_ARGS=--record``, as a new user would, on
the RTL with the D7 to D9 fixes, the route-3 grid, the new clock tree stage and
the ECO stage. It stopped twice on a fault of the flow, and each fix was
committed and the same clone pulled and run again, so that make redid only the
stages whose inputs had changed:

=========  ====================================================  ==========================================
Commit     Stopped at                                            Fix
=========  ====================================================  ==========================================
796db2b    the ECO: 11 of 334 repaired pins 7 to 22% over the    a second ECO round on the first round's
           1 ns slew limit after the new routes                  routes (df88163)
df88163    the ECO: 4 pins 13 to 21% over after two rounds       listed in ``signoff/pending`` (677739c)
677739c    the hand-off read-back: the abstract's obstruction    corners written to the nanometre (6a46948)
           corners were rounded to six digits, 0.275 um from
           the north-edge pins
6a46948    none                                                  \-
=========  ====================================================  ==========================================

Synthesis, floorplan, placement, clock tree, global and detailed routing ran
once, at 796db2b, and their outputs were not touched by the later commits. The
whole sign-off (``signoff run signoff/edc.toml --record``, the command of the
``signoff`` target) and then the own checks ran on the layout of 677739c, with
the hand-off views of 6a46948. Release 1.0 is the commit tagged ``v1.0``,
which adds to 6a46948 only this record, the README, the documents and the
figures of the open items, so it builds the same layout. CI passed on 677739c
in 3,682 s with an empty HOME; the later commits change nothing that ``make
ci`` runs.

Flow
----

=================================  ==============  ================================
Checkpoint (ss_100C_1v60, OCV)     Setup WNS       Limit
=================================  ==============  ================================
after placement                    +1.515 ns       0.952 ns (10%), met
after the clock tree               +0.955 ns       0.571 ns (6%), met
after global routing (draft        +0.589 ns       0.286 ns (3%), met
route, extracted)
after detailed routing, extracted  +0.532 ns       \-
after the ECO, extracted           +0.456 ns       \-
=================================  ==============  ================================

Global routing left no gcell edge over capacity. Detailed routing converged to
0 violations in 22 rounds (1,039 s on 8 threads, against about 460 s on
route-3). The clock tree stage gave, on placement estimates:

.. code-block:: text

   clock_tree: cts  clk  sinks 11831  macro_sinks 30  insertion 4.312  mean 4.239
     skew 0.177  registers 4.136..4.312  macro_latency 4.140..4.309  stages 13..19
     slew 0.127

The ECO took 334 pins within 20% of a slew or load limit in its first round
(72 over) and 26 nets in its second, and left 4 pins over in the shift scene at
ss, which stand in ``signoff/pending``:

.. code-block:: text

   eco: round 1, 334 pin checks within 20% of a slew or 20% of a load limit, 72 over it
   eco: round 2, 100 pin checks within 20% of a slew or 20% of a load limit, 22 over it
   eco: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets

Sign-off
--------

``signoff run signoff/edc.toml --record`` took 48 minutes, 2,873 s of it the
DRC deck, and wrote ``runs/signoff.csv``. The lock check was not applicable in
the clone, which has no locked limits beside it; ``signoff lock`` in the project
tree passed.

.. code-block:: text

   PASS  design, size, structure, bench, grid, crossings, antenna, parasitics,
         placement, slack, corners, coverage, equiv, macros, gatesim, exceptions,
         constrained, clocks, sdc, power, mutants, ir, routing, rtl, lvs, drc
   OPEN  electrical   17 of 19 items passed
   OPEN  goals        2 of 3 items passed
   N/A   rebuilt, lock, frozen, levels, faults, record (written by this run)
   SIGNOFF OPEN edc (not signed off): 26 passed; open: electrical, goals

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer6091/A 1.198 ns (at most 1),
     _035813_/Y 1.195 ns (at most 1)
   fail slew/shift/ss_100C_1v60: 4 pins over; worst rebuffer6091/A 1.198 ns (at most 1),
     _035813_/Y 1.195 ns (at most 1)
   fail die_area_um2: 6.9196e+06 (at most 5.7e+06)

=====================================  ======================  ======================
Figure                                 signoff-3 (route-3)     release-1
=====================================  ======================  ======================
setup slack at ss                      +1.054 ns               +0.537 ns
setup slack at tt / ff                 +2.586 / +3.165 ns      +2.413 / +3.018 ns
hold slack at ss / tt / ff             +0.469 / +0.179 /       +0.306 / +0.183 /
                                       +0.088 ns               +0.108 ns
pins over 1 ns slew / load limit       2 / 0                   4 / 0
clock pin slew at tt                   103.0 ps                91.9 ps
clock mean arrival / register skew     4.14 / 0.40 ns          4.20 / 0.41 ns
port register skew                     0.214 ns                0.165 ns
gate-level runs                        22 of 22                24 of 24 items
mutants, all / control                 83.3% / 90%             86.7% / 90%
DRC / LVS                              0 / pass                0 / pass
power, workload                        251.9 mW                254.3 mW
static IR drop                         0.09% (1.66 mV), fed    0.68% (12.2 mV), fed at
                                       along the straps        the strap ends
cells after synthesis / placed         43,883 / 56,289         44,911 / 59,216
die                                    6.93 mm2                6.92 mm2
=====================================  ======================  ======================

Setup at ss fell from +1.054 to +0.537 ns with the fixed RTL, the
later clock tree and the ECO, and still meets the period. The IR drop is larger
because sign-off now feeds each strap only at its ends, as the chip will. Power
and IR drop are estimates, because the SRAMs' power is only what their Liberty
and the limits give, and the SRAM timing views are typical only.

Own checks
----------

Run after the sign-off on the same layout, with sign-off's slow-corner
extraction where they need one:

==============================  ===========================================  ==========
Check                           Figure                                       Result
==============================  ===========================================  ==========
starting utilization            25.0% against 55 +- 2                        open
die ratio                       1.586 against 1.4 +- 0.1                     open
die area                        6.920 mm2 against 7.0 (goal 5.7, sign-off)   pass
clk insertion, all sinks        4.744 ns against 4.5                         open
clk skew, all sinks             0.490 ns against 0.7 (SRAM pins 4.254 to     pass
                                4.615 ns, registers 4.310 to 4.744 ns)
reg_clk insertion, skew         2.272 ns, 0.211 ns                           pass
parasitic estimates, met1 to    83.9%, 84.4%, 88.4%, 78.3% against 90%       open
met4
checkpoint margins              15.9%, 10.0%, 6.2% against 10, 6, 3%         pass
idle power                      4.36% of full load (2.50 of 57.30 mW)        pass
scan shift                      16 chains, 12,505 flops, no SRAM access      pass
                                while ``scan_en`` is 1
reset check                     no control output unknown after each reset   pass
power feed points               committed file equals the grid's             pass
==============================  ===========================================  ==========

Every self-test (scan, power, clock, parasitics, margins) saw its faults fail
the check. The parasitic estimates read worse against sign-off's extraction
than against the flow's (86.8, 85.8, 93.7 and 89.2% on run final-2), and worse
than on route-3 (94.7 to 95.0% on met1 and met2), because the draft route of two
rounds that times the checkpoint is rerouted by the 20 later rounds and by the
ECO. The clock insertion grew from 4.177 ns (the tree stage on route-3's
placement) to 4.744 ns on this netlist; the tree builder's stages, not the SRAM
balance, set it.

Hand-off
--------

``make handoff`` wrote every view and read each back. The models at ss, tt and
ff came within 100 ps of the block's flat timing of the same ports wherever
they read kinder, the worst 78.5 ps on the early clock-to-output of
``rec_tdata[59]`` at ss.
