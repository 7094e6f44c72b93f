signoff-3: whole sign-off of route-3
====================================

``signoff run signoff/edc.toml --record`` ran every check, both modes and every
corner, on the route-3 layout (RTL of commit 18e968f, flow of commit 2fb8fc3,
the DEF byte for byte that of f1-run8), in the project tree with the locked
limits beside it. It took 57 minutes, most of it the DRC deck (3,404 s). The
verdict was SIGNOFF OPEN: every failing item is listed in ``signoff/pending``.
The run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, grid, crossings, equiv,
         placement, antenna, macros, parasitics, slack, corners, gatesim,
         exceptions, constrained, clocks, power, sdc, ir, routing, rtl, lvs,
         drc, goals
   OPEN  mutants      1 of 2 items passed
   OPEN  electrical   17 of 19 items passed
   N/A   frozen, rebuilt, levels, faults, record (written by this run)
   SIGNOFF OPEN edc (not signed off): 27 passed; open: mutants, electrical

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_strip_store.u_b2.u_macro/addr0[2]
     1.067 ns (at most 1), _043908_/A1 1.044 ns (at most 1)
   fail all: 83.333 % (at least 85), 25 of 30 caught

=====================================  ======================  ===================
Figure                                 signoff-2 (route-2)     signoff-3 (route-3)
=====================================  ======================  ===================
setup slack at ss                      -0.476 ns               +1.054 ns
setup slack at tt / ff                 +2.001 / +2.683 ns      +2.586 / +3.165 ns
hold slack at ss / tt / ff             +0.409 / +0.155 /       +0.469 / +0.179 /
                                       +0.079 ns               +0.088 ns
removal in shift at ss                 -0.356 ns               passes
antenna nets                           65                      0
pins over 1 ns slew / load limit       520 / 268               2 / 0
clock pin slew at tt                   153.6 ps                103.0 ps
clock mean arrival / register skew     3.82 / 0.53 ns          4.14 / 0.40 ns
gate-level runs                        0 of 22                 22 of 22
DRC                                    4 (npc.2)               0
LVS                                    pass                    pass
power, workload                        244.1 mW                251.9 mW
static IR drop                         0.09%                   0.09% (1.66 mV)
cells after synthesis                  41,394                  43,883
=====================================  ======================  ===================

The slew misses are the address pin of a strip B bank and one cell input, both
at ss only. A repair round on extracted wires was tried in route-3 and broke
setup, and no scripted ECO on the routed database was written yet. The mutant
miss is the draw's limit (runs/mutants-1.rst). Power and IR drop are estimates,
because the SRAMs' power is only what their Liberty and the limits give, and
the SRAM timing views are typical only.

The own checks that ``make signoff`` runs after the command were run on the same
layout: scan shift (16 chains intact, no SRAM access while ``scan_en`` is 1),
idle power (6.84% of full load), reset check, floorplan and checkpoint margins
pass; clock insertion and skew over all sinks and the parasitic estimates miss
and are listed in ``signoff/pending`` with their figures.
