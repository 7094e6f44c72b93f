Release run release-9
=====================

Release 3.1 built and signed off once as a new user would: a clean clone of commit
eafd91f with an empty ``build`` folder, and ``make signoff SIGNOFF_ARGS=--record`` with
HOME set to an empty folder and PATH alone, on 8 layout threads. It took 47 minutes and
ended with exit 0. The make first rebuilt release 3.0's layout in ``build/base/flow``,
whose final DEF has the SHA-256 e3c807c65c98..., the same as release run release-8's,
and then made the change in metal. The final DEF of release 3.1 has the SHA-256
3c92e72e9423..., the same as run t31-4's. The picture ``runs/release-9.png`` is ``make
picture-change`` of this build.

::

   bound_eco: routed in attempt fixed
   bound_eco: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets, 0 pin checks over a limit
   figures: bench_line_cycles=512 bench_cycles=90605 ... synth_cells=48875 die_area_um2=6.8062e+06 core_area_um2=6.6839e+06 cell_area_um2=7.2992e+05 wire_length_um=4.4519e+06 power_mw=254.86 period_ns=9.52 setup_slack_ns=0.78097 hold_slack_ns=0.086681 ...
   SIGNOFF OPEN edc (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   spares-check: 2035 spare cells in 67 groups (67 planned by the site search)
   scan-check: PASS
   power-check: idle 2.303 mW against full load 56.739 mW: 4.06%, limit 15%  pass
   clock-check: clk_insertion_ns               4.327      limit <= 4.5   pass
   clock-check: clk_skew_ns                    0.653      limit <= 0.7   pass
   parasitics-check: met1 99.3%, met2 98.7%, met3 99.8%, met4 98.7% within 10%  pass
   checkpoint-margin: all checks passed
   untouched-check: pass, every net outside the change keeps its wires
   spare-paths: worst setup slack through a spare cell at slow: 2.637 ns
   spare-paths: worst hold slack through a spare cell at fast: 0.746 ns

Sign-off passed every check but the 5.7 mm2 outline goal, listed in
``signoff/pending``: frozen 9 of 9 against release 3.0's final DEF (0 cells added,
removed, resized or moved, 8 nets rerouted, base layers, met5 and via4 kept), DRC 0,
LVS, antennas, bench 16 of 16, gate-level simulation 24 of 24, equivalence, mutants (26
of 30 and 18 of 20), coverage (lines 99.4%, branches 97.7%), slack 48 of 48 (setup
+0.781 ns at ss, +2.33 at tt and +3.02 at ff, hold +0.373, +0.190 and +0.087 ns, as
release 3.0), IR drop 0.62%. The rtl check proved 40,392 of 40,526 compare points and rests the
other 134, in the ridge filter's products, on 20,000 random cycles. The lock and record
checks were not applicable in the clone, which has nothing beside it to compare the
locked limits with, and ``--record`` renewed ``runs/signoff.csv``.

Every own check passed, with its self-test where it has one (the floorplan check's
self-test runs in CI only): the reset check, the floorplan and scan
targets on release 3.0's placement (starting utilization 27.9% pending), the spare pool
with the change's two cells of group 27 in use, the scan shift, idle power, the clock on
sign-off's extraction (the skew leaves 0.047 ns to its limit), parasitic estimates,
checkpoint margins, the untouched nets and the paths through the spares in use. The
hand-off views were written and read back, and the tables of
``doc/integration.rst`` written from them are the same as those of run t31-4.

The release run does not run ``make ci``. CI (``.ci/run`` with an empty HOME) passed on
clean clones of ceb8904, whose layout inputs are those of eafd91f and which adds the
listed misses, of fb72618, which adds the README, the run records and an edit of the
plan, and of 04802a7, which adds corrections of the documents and keeps ``make`` from
placing the sources in ``build/flow``, in 11.7, 12.1 and 11.5 minutes, each with the project's equivalence proof of the routed netlist
EQUIVALENT, every net outside the change unchanged, and both listed misses failing as
listed.
