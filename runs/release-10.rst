Release run release-10
======================

Release 4.0 built and signed off once as a new user would: a clean clone of commit
ec33816 with an empty ``build`` folder, and ``make signoff SIGNOFF_ARGS=--record`` with
HOME set to an empty folder and PATH alone, on 8 layout threads. It took 55 minutes and
ended with exit 0. The final DEF has the SHA-256 110158f6c143d5fe..., the same as that of
``build/flow`` after the working build's ECO and final stages of the same commit. The
picture ``runs/release-10.png`` is ``make picture-spares`` of that build.

A first attempt, a clean clone of d12eac1, stopped after the final layout in the hand-off
readback, because the ECO stage had given each new tie cell and its net the same name::

   build/flow/handoff/edc.v:457399: ERROR: Cannot add cell `\_073838__load_0' because a
     signal with the same name was already created at build/flow/handoff/edc.v:64794.7-64794.22!

Commit ec33816 names the nets apart, and the run was made again from a new clone, whose
log replaced that of the first attempt, so the line above is all that was kept of it.

::

   eco: tie cell _073838_ LO feeds 4 loads through 13 buffers and diodes
   eco: tie cell _073839_ HI feeds 3 loads through 6 buffers and diodes
   eco: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets
   figures: bench_line_cycles=512 bench_cycles=90605 ... synth_cells=48961 die_area_um2=6.8062e+06 core_area_um2=6.6839e+06 cell_area_um2=7.3871e+05 wire_length_um=4.4044e+06 power_mw=256.73 period_ns=9.52 setup_slack_ns=0.65263 hold_slack_ns=0.086244 ...
   SIGNOFF OPEN edc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   spares-check: 1973 spare cells in 65 groups (65 planned by the site search)
   scan-check: PASS
   power-check: idle 3.396 mW against full load 60.178 mW: 5.64%, limit 15%  pass
   clock-check: clk_insertion_ns               4.062      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.561      limit <= 0.7   pass
   parasitics-check: met1    1097 nets,   1079 within 10%,  98.4%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met2    1236 nets,   1188 within 10%,  96.1%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met3    1824 nets,   1804 within 10%,  98.9%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met4    1381 nets,   1335 within 10%,  96.7%  limit >= 90%  median estimate/extracted 1.000  pass
   checkpoint-margin: all checks passed

Sign-off passed every check but the 5.7 mm2 outline goal, listed in
``signoff/pending``: electrical 19 of 19, DRC 0, LVS, antennas, bench 16 of 16, gate-level
simulation 24 of 24, equivalence, mutants (26 of 30 and 18 of 20), coverage (lines 99.4%,
branches 97.6%), slack 48 of 48 (setup +0.653 ns at ss, +2.57 at tt and +3.15 at ff, hold
+0.496, +0.186 and +0.086 ns), IR drop 0.63%. The worst setup path at ss runs inside the
ridge filter (``centre_g2[3][3]`` to ``ryy_inner[3][12]``), not in the strip processor.
The rtl check proved 40,380 of 40,514 compare points and rests the other 134, in the ridge
filter's products, on 20,000 random cycles. There is no frozen table, since the layout is
new. The lock and record checks were not applicable in the clone, which has nothing beside
it to compare the locked limits with, and ``--record`` renewed ``runs/signoff.csv``.

Every own check passed, with its self-test where it has one (the floorplan check's
self-test runs in CI only): the reset check, the floorplan and scan targets (starting
utilization 27.9% pending), the spare pool of 65 groups with no spare in use and every
near register within 121.3 um of each kind, the scan shift of 16 chains, idle power, the
clock on sign-off's extraction (insertion 4.062 ns, skew 0.561 ns; ``reg_clk`` 2.268 and
0.148 ns), parasitic estimates, and checkpoint margins. The parasitic check found 14 long
nets without an estimate, the nets that the ECO stage made after the global-route
checkpoint. The hand-off views were written and read back, the block's port models came
within 88.2 ps of flat timing where they read kinder, and the tables of
``doc/integration.rst`` written from them are the same as those written from the working
build.

The release run does not run ``make ci``. CI (``.ci/run`` with an empty HOME) passed on a
clean clone of d8c39be, whose layout differs from ec33816's only in the names of the new
tie nets, in 25.2 minutes while the first release attempt ran beside it, with the
project's equivalence proof of the routed netlist EQUIVALENT, the fault corner_context
caught and one_row failing as listed. Its log was overwritten by the next CI run.
CI passed again on a clean clone of e9c2d76, which holds ec33816's layout inputs and the
record of this run, in 24.2 minutes: its final DEF has the SHA-256 110158f6c143d5fe...,
the same as this run's, the project's equivalence proof of it is EQUIVALENT, the fault
corner_context is caught by the scans run, and one_row fails as listed. It passed once
more on a clean clone of e0cccb9, which adds corrections of the documents and records and
of a comment of the ECO stage, in 25.1 minutes with the same final DEF.
