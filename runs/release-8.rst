Release run release-8
=====================

Release 3.0 built and signed off once as a new user would: a clean clone of commit
7fa3fef with an empty ``build`` folder, and ``make signoff SIGNOFF_ARGS=--record``
with HOME set to an empty folder and PATH alone, on 8 layout threads. It took 42
minutes and ended with exit 0. The final DEF has the SHA-256 e3c807c65c98..., the same
as run r30-10's. The picture ``runs/release-8.png`` is ``make picture-spares`` of
this build.

::

   figures: bench_line_cycles=512 bench_cycles=90605 ... synth_cells=48831 die_area_um2=6.8062e+06 core_area_um2=6.6839e+06 cell_area_um2=7.2992e+05 wire_length_um=4.4518e+06 power_mw=254.86 period_ns=9.52 setup_slack_ns=0.7806 hold_slack_ns=0.08668 ...
   SIGNOFF OPEN edc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   spares-check: 2035 spare cells in 67 groups (67 planned by the site search)
   scan-check: PASS
   power-check: idle 2.303 mW against full load 56.739 mW: 4.06%, limit 15%  pass
   clock-check: clk_insertion_ns               4.327      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.656      limit <= 0.7   pass
   parasitics-check: met1 99.3%, met2 98.7%, met3 99.8%, met4 98.7% within 10%  pass
   checkpoint-margin: all checks passed

Sign-off passed every check but the 5.7 mm2 outline goal, listed in
``signoff/pending``: DRC 0 (236 rules), LVS, antennas, bench 16 of 16, gate-level
simulation 24 of 24, equivalence, mutants (26 of 30 and 18 of 20), coverage (lines
99.3%, branches 97.3%), slack 48 of 48 (setup +0.781 ns at ss, +2.33 at tt, +3.02 at
ff; hold +0.373, +0.190 and +0.087 ns), IR drop 0.62%. The rtl check proved 40,394 of
40,526 compare points and rests the other 132, in the ridge filter's products, on
20,000 random cycles. The lock check was not applicable in the clone, which has nothing
beside it to compare the locked limits with; ``--record`` renewed
``runs/signoff.csv``.

Every own check passed with its self-test: the reset check, the floorplan and scan
targets (starting utilization 27.9% pending), the spare pool, the scan shift, idle power,
the clock (latest sink the clk0 pin of line store SRAM buf5, earliest the clk1 pin of
buf1, both on sign-off's extraction), parasitic estimates and checkpoint margins. The
skew leaves 0.044 ns to its limit.

CI (``.ci/run`` with an empty HOME) passed on clean clones of 6dd8651 and 381c0ee, whose
sources and flow are those of 7fa3fef, in 11.6 and 10.2 minutes, each with the project's
equivalence proof of the routed netlist EQUIVALENT.
