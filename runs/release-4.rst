Release run release-4
=====================

Release 2.0 was built and signed off once as a new user would: a clean clone of
commit 6696231 with an empty ``build`` folder, and ``make signoff`` in an
emptied environment (HOME set to an empty folder and PATH alone), on 8 layout
threads. It took 56 minutes: synthesis, every layout stage (detailed route
844 s), the hand-off views and their read-back, the whole sign-off, then the own
checks. The final DEF has the SHA-256 e7b333df9fce..., the same as run r20-9's,
so the flow repeated exactly.

``make`` ended with exit 2, on one own check: ``check-power`` and its self-test
stopped on ``can't read "::env(FLOW_HOME)"``. The machine's environment sets
FLOW_HOME, which the check's extraction rules come from, and the emptied
environment of the run did not. Commit 4bee278 gives the Makefile a default for
it. ``make check-power check-power-selftest`` was then run again in the same
clone, on the same layout, with FLOW_HOME set as the machine sets it (below).
Every other check passed in the run itself.

Sign-off
--------

::

   figures: bench_line_cycles=512 bench_cycles=90630 ... synth_cells=45251 die_area_um2=6.6547e+06 core_area_um2=6.5344e+06 cell_area_um2=6.8395e+05 wire_length_um=4.1935e+06 power_mw=252.01 period_ns=9.52 setup_slack_ns=0.84022 hold_slack_ns=0.063375 timed_endpoints=55875 exceptions=14 excepted_endpoints=1664 max_delays_ns=49.52
   SIGNOFF OPEN edc (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The lock check finds no lock in a clean clone; in the project tree it compares.
The record check held the figures to ``runs/signoff.csv`` (from r20-9) and
passed. The open goal is the 5.7 mm2 outline goal, listed in
``signoff/pending``. DRC, LVS, antennas, IR drop (VGND 0.616%, 11.1 mV; VPWR
0.580%, 10.4 mV), equivalence of the routed netlist to the synthesis and to the
RTL, and gate-level simulation of all twelve runs (``many_parts`` and
``long_walk`` among them) on the synthesized and the routed netlist from four
starts passed.

The worst setup path at ss (+0.840 ns) runs from the core reset synchronizer's
second stage, ``u_core_reset.stage2``, through the reset's buffer tree to the
enable of the record output's clock gate, checked at the gated clock's edge at
the gate. The reset reaches every register of the core across the die through
about 20 buffers and 6 ns, which limits it. The worst register-to-register path
runs inside the ridge filter (+0.996 ns).

Own checks
----------

===========================  ==================================================
Check                        Result
===========================  ==================================================
reset (four states)          BENCH PASS, ``rst_n`` also released in a walk
floorplan and scan targets   pass, 16 chains, 124 spare flops tied off
spares                       62 groups, 1,880 cells, 12,882 um2 (1.88%); join fix
                             54 XORs, 39 multiplexers and 18 flops within reach;
                             self-test passed
scan shift                   16 of 16 chains intact; self-test 5 of 5
clock (sign-off SPEF)        clk 4.191 ns insertion, 0.517 ns skew with 30 SRAM
                             pins; reg_clk 2.293 and 0.364 ns; self-test 4 of 4
parasitic estimates          98.7, 98.4, 99.5, 98.2% within 10% on met1 to met4
checkpoint margins           1.134, 0.803, 0.520 ns against 0.952, 0.571, 0.286
idle power                   2.371 of 55.106 mW, 4.30% (rerun with FLOW_HOME);
                             self-test 2 of 2
===========================  ==================================================

Release 2.0 against release 1.2
-------------------------------

============================  ==================  ==================
Figure                        release-3 (1.2)     release-4 (2.0)
============================  ==================  ==================
setup at ss, tt, ff (ns)      +0.357, 2.37, 3.05  +0.840, 2.70, 3.20
hold at ss, tt, ff (ns)       +0.450, 0.189,      +0.381, 0.144,
                              0.096               0.063
clk insertion, skew (ns)      4.265, 0.627        4.191, 0.517
reg_clk insertion, skew (ns)  2.192, 0.235        2.293, 0.364
die (um), area (mm2)          3093.04 x 2151.52,  3093.04 x 2151.52,
                              6.655               6.655
cells after synthesis         44,911 (1.1)        45,251
placed cell area (mm2)        0.675               0.684
wire length (m)               4.31                4.19
IR drop                       0.63% (11.4 mV)     0.62% (11.1 mV)
power, tt workload (mW)       255.1               252.0
idle power                    4.10%               4.30%
spare cells                   none                1,880 (1.88%)
============================  ==================  ==================

Hold is lower at every corner than in release 1.2 and positive in both modes.
The reg_clk skew rose from 0.235 to 0.364 ns, within its 0.7 ns limit; the cause
was not studied.
