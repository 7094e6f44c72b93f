Release run release-5
=====================

Release run release-4 ended with exit 2 on the idle power check alone, whose
extraction rules come from FLOW_HOME, which its emptied environment lacked.
Commit 4bee278 gave the Makefile a default for it, and release 2.0 was then
built and signed off once more as a new user would: a clean clone of commit
5709c34 with an empty ``build`` folder, and ``make signoff`` with HOME set to an
empty folder and PATH alone, on 8 layout threads. It took 51 minutes and ended
with exit 0. The final DEF has the SHA-256 e7b333df9fce..., the same as
release-4's and run r20-9's.

::

   figures: bench_line_cycles=512 bench_cycles=90630 ... synth_cells=45251 die_area_um2=6.6547e+06 ... cell_area_um2=6.8395e+05 wire_length_um=4.1935e+06 power_mw=252.01 period_ns=9.52 setup_slack_ns=0.84022 hold_slack_ns=0.063375 ...
   SIGNOFF OPEN edc (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
   spares-check: all checks passed in 2.4 s
   power-check: idle 2.371 mW against full load 55.106 mW: 4.30%, limit 15%  pass
   clock-check: all checks passed
   parasitics-check: all checks passed
   checkpoint-margin: all checks passed

Every figure equals release-4's (``runs/release-4.rst``, which gives the tables
against release-3), and every own check passed with its self-test: reset,
floorplan and scan targets, spares, scan shift, idle power, clock, parasitic
estimates and checkpoint margins. The open goal is the 5.7 mm2 outline goal,
listed in ``signoff/pending``.
