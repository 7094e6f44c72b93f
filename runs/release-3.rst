Release run release-3
=====================

Release 1.2 was built and signed off once as a new user would: a clean clone
of commit 572fee3 with ``build`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--record``, on 8 layout threads. It took 98 minutes
and ended with exit 0. It rebuilt release 1.1, whose final DEF has the SHA-256
7bd653f5e1bc... of release-2, then release 1.2's patched copy, synthesis, change
stage (360 s), ECO and final stages and hand-off views, and ran both sign-offs
and the own checks on both.

Sign-off
--------

::

   SIGNOFF OPEN edc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN edc_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 356 s
           note: clock_tree: frozen.except allows 40 changes
   PASS  equiv        6 of 6 items passed, 206 s   (12551 of 12551 registers' next states)
   PASS  gatesim      24 of 24 items passed, 353 s

The lock check finds no lock in a clean clone; in the project tree it compares.
The open goal is the 5.7 mm2 outline goal, listed in ``signoff/pending`` for
both configurations. The own checks passed on both releases: reset, floorplan
and scan targets, scan shift through all 16 chains (chain 5 now 820 flops),
idle power, and clock (release 1.2: 4.265 ns insertion, 0.627 ns skew over all
sinks with the 30 SRAM clock pins; reg_clk 2.192 and 0.235 ns), each self-test
failing as it should.

Release 1.2 against release 1.1
-------------------------------

============================  ==================  ==================
Figure                        release-2 (1.1)     release-3 (1.2)
============================  ==================  ==================
setup at ss, tt, ff (ns)      +0.402, 2.38, 3.05  +0.357, 2.37, 3.05
hold at ss, tt, ff (ns)       +0.446, 0.189,      +0.450, 0.189,
                              0.098               0.096
clk insertion, skew (ns)      4.245, 0.620        4.265, 0.627
placed cells                  59,243              59,625
cell area (mm2)               0.672               0.675
wire length (m)               4.26                4.31
IR drop                       0.63% (11.4 mV)     0.63% (11.4 mV)
power, tt workload (mW)       255.0               255.1
idle power                    4.10%               4.10%
============================  ==================  ==================

The ECO's worst setup path runs from ``u_strip_proc.state[3]`` into strip bank
B2's data input, a release path whose cells it did not change. Its own paths
were repaired to at least release 1.1's slack on the flow's extraction.

The change
----------

The sign-off's frozen figures: 380 cells added (267 cells of the change, 34
scan flops, 6 leaf clock buffers, and repair buffers and one antenna diode), 0
removed, 0 resized, 0 moved, 2,252 nets rerouted. The change stage gave the
router 505 nets. ``flow/eco_detours.py`` found 474 other nets whose routed length
changed by more than 1 um, up to +176 um (net5417): the detailed router rips
up neighbours of the new wires in the crowded street. That misses the target
of none; holding the other nets as special wires and splicing the new routes
into the DEF was not tried. ``runs/eco-1.png`` marks the new cells (green),
which sit in the street near x = 1750 um.

The cases of release 1.2 against release 1.1 (``make eco-cases-check``): every
record is unchanged but for crack parts at open lines. workload, saturate,
waiting and split_crack gain 2 parts each, scans gains 3 and 2 of its 1.1
records gain fields, and cross_cracks is new. ``split_crack``'s two parts join
into one crack of 14 pixels by the interface's rule, and the bench's stress run
checks them bit for bit on the patched RTL, and sign-off's gatesim on the ECO's
routed netlist from four starts.

Not run in this run: the project's own equivalence proof (``make eco-equiv``)
of the ECO's netlist. CI ran it (``.ci/run`` with an empty HOME on a clean clone
of the landing, 17.0 minutes): the same two final DEFs (SHA-256 7bd653f5... and
41db65b0...) and the verdict EQUIVALENT for both releases' routed netlists,
with scan and test mode held at 0.
