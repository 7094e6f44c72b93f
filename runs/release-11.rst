Release run release-11
======================

Release 5.0 built and run through sign-off once as a new user would: a clean clone of commit
2bfb071 with an empty ``build`` folder, and ``make signoff SIGNOFF_ARGS=--record`` with
HOME set to an empty folder and PATH alone, on 8 layout threads. It took 101 minutes, 48
of them in sign-off's DRC, and ended with exit 0. The final DEF has the SHA-256
a67a1829678beb81..., the same as that of ``build/flow`` after the working build's run
l50-2 of the same commit. The picture ``runs/release-11.png`` is ``make picture-spares``
of that build.

A first attempt, a clean clone of 4e2d7b4, stopped in the hand-off check of the block's
timing model before the sign-off (:doc:`release50-1`, "Hand-off model check"). Commit
2bfb071 buffers the outputs with buf_4, and the run was made again from a new clone.

::

   synth: cells 48908
   eco: tie cell _073742_ LO feeds 4 loads through 13 buffers and diodes
   eco: tie cell _073743_ HI feeds 2 loads through 5 buffers and diodes
   eco: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets
   ports-check: ss_100C_1v60 output_min the model is at most   86.0 ps kinder, at rec_tlast (4.190 against 4.104 ns)
   ports-check: the model is within 100 ps of flat timing wherever it reads kinder; wrote build/flow/handoff_check/ports.tsv
   figures: bench_line_cycles=512 bench_cycles=90605 ... synth_cells=48893 die_area_um2=6.8062e+06 core_area_um2=6.6839e+06 cell_area_um2=7.3313e+05 wire_length_um=4.4485e+06 power_mw=257.51 period_ns=9.52 setup_slack_ns=0.53035 hold_slack_ns=0.10199 ...
   SIGNOFF OPEN edc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   spares-check: 1942 spare cells in 64 groups (64 planned by the site search)
   scan-check: PASS
   power-check: idle 2.499 mW against full load 59.749 mW: 4.18%, limit 15%  pass
   clock-check: clk_insertion_ns               4.474      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.576      limit <= 0.7   pass
   parasitics-check: met1    1042 nets,   1030 within 10%,  98.8%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met2    1307 nets,   1271 within 10%,  97.2%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met3    1978 nets,   1962 within 10%,  99.2%  limit >= 90%  median estimate/extracted 1.000  pass
   parasitics-check: met4    1474 nets,   1442 within 10%,  97.8%  limit >= 90%  median estimate/extracted 1.000  pass
   checkpoint-margin: all checks passed

Sign-off passed every check but the 5.7 mm2 outline goal, listed in
``signoff/pending``: electrical 19 of 19, DRC 0, LVS, antennas, bench 16 of 16, gate-level
simulation 24 of 24, equivalence, mutants (26 of 30 and 18 of 20, the same six survivors
as in release-10), coverage (lines 99.4%, branches 97.6%), slack 48 of 48 (setup +0.530 ns
at ss, +2.31 at tt and +3.01 at ff, hold +0.458, +0.202 and +0.102 ns), IR drop 0.64%. The
worst setup path at ss runs from ``u_core_reset.stage2`` to the gate input of the record
output's clock gate. The rtl check proved 40,378 of 40,511 compare points and rests the
other 133, in the ridge filter's products, on 20,000 random cycles. The bench note says
the runs took 45 s, over the 40 s past which gate-level simulation and mutants slow down.
The lock and record checks were not applicable in the clone, which has nothing beside it
to compare the locked limits with, and ``--record`` renewed ``runs/signoff.csv``.

Every own check passed, with its self-test where it has one (the floorplan check's
self-test runs in CI only): the reset check, the floorplan and scan targets (starting
utilization 27.9% pending), the spare pool of 64 groups with no spare in use and every
near register within 119.6 um of each kind, the scan shift of 16 chains, idle power, the
clock on sign-off's extraction (insertion 4.474 ns, skew 0.576 ns; ``reg_clk`` 2.213 and
0.318 ns), parasitic estimates, and checkpoint margins. The latest register,
``u_line_store.u_pix_in.hold_data[55]``, is clocked 26 ps inside the insertion limit,
against 438 ps in release-10. The parasitic check found 13 long nets without an
estimate, the nets that the ECO stage made after the global-route checkpoint. The
hand-off views were written and read back, the block's port models came within 86.0 ps
of flat timing where they read kinder, and the tables of ``doc/integration.rst`` were
written from them.

The release run does not run the project's own equivalence proof, the two-lane bench
run, the bound checks of every bench run, the test faults or the listed misses. ``make
ci`` runs them: on a clean clone of 8fc7adb, whose build is that of 2bfb071, with HOME
empty, ``.ci/run`` passed in 32 minutes, with the final DEF a67a1829..., the proof
EQUIVALENT, 12 of 12 bench runs and 1 of 1 two-lane run passing with the bound checks,
and every test fault caught.
