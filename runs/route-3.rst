route-3: closing antenna, slew, clock slew and shift-mode misses
================================================================

Runs f1-run0 to f1-run8 took the flow from the route-2 layout, whose sign-off
(signoff-1, signoff-2) left antenna, slack, electrical and clock misses, to a
layout on which sign-off's ``antenna``, ``slack`` and ``clocks`` checks pass.
Runs 0 to 5 used the RTL of commit f77ff1a, runs 6 to 8 that of 18e968f
(strips across scans, 43,898 cells after synthesis against 41,394). Each run
was judged at global route or with ``signoff run --only
antenna,slack,electrical,clocks`` on its final database.

Causes and fixes
----------------

*Antennas.* Run 0 reproduced route-2 exactly. On its DEF the flow's check
found no antenna net with the kit's cell LEF, and exactly sign-off's 65 nets
once the diode's ``ANTENNAGATEAREA 0.4347`` was taken out of that LEF, so every
diode the flow placed diluted its own ratio. The technology set-up now writes
a cell LEF copy without that line, diodes go in after every repair at global
route and again after detailed routing, and an antenna net that
``signoff/pending`` does not list fails the stage.

*Slew and load.* Estimates from layer RC alone read the slews of long nets a
median 1.45 times, and up to 2.4 times, lower than extraction of the same
routes. With the kit's maximum extraction rules the estimates came within 11%
for nine nets in ten, so global route now prices wires by them and repairs
slew and load with 30% margins. A repair round on extracted wires after
detailed routing (runs 2 to 4) was dropped: its buffers on the strip B read
data routed badly and setup fell to -1.181 ns.

*Shift mode.* Every stage now times ``func`` and ``shift`` at both corners and
repairs hold in both, which removed the removal miss from ``rst_n`` into the
reset synchronizers.

*Setup.* The routed checkpoint is taken from extraction, which read route-2's
worst path at -0.31 ns where estimates had read +0.403 ns. With the new RTL,
rerouting round congestion at the end of the incremental session took the strip
B read path from +0.54 to -0.70 ns (run 6), so a second setup repair follows it.

*Floorplan.* Back channels of 80.26 um put every SRAM top edge 0.8 um above a
multiple of 6.9 um. With the larger RTL the derived street shrank to 190.66 um
and detailed routing did not converge in 13 minutes (run 7), so the street is
held at route-2's 197.56 um, and the die stays 3312.92 x 2091.68 um.

Figures
-------

=========================================  ==============  ==================
Figure                                     signoff-1       f1-run8
=========================================  ==============  ==================
antenna nets (sign-off)                    65              0
setup at ss (sign-off)                     -0.476 ns       +1.054 ns
hold at ff, func and shift (sign-off)      +0.079 ns       +0.088 ns
removal in shift at ss (sign-off)          -0.356 ns       +0.907 ns
clock pin slew at tt (sign-off)            153.6 ps        103.0 ps
pins over 1 ns slew (sign-off)             520             2
pins over the load limit (sign-off)        268             0
SRAM top edges off the 6.9 um grid         11              0
gcell edges over after global route        6               2
router violations after detailed route     0               0
cells after routing                        50,336          56,289
=========================================  ==============  ==================

Run 8 took 12 minutes 23 seconds from floorplan to the final database on 8
threads, 488 seconds of it in detailed routing. Not checked on run 8: DRC,
LVS and equivalence, which the whole sign-off of the committed flow covers.
