Release run release-7
=====================

Release 3.0's first release run: a clean clone of commit 0e28a3c with an empty
``build`` folder, and ``make signoff SIGNOFF_ARGS=--record`` with HOME set to an empty
folder and PATH alone, on 8 layout threads. It took 44 minutes and ended with exit 2.
The final DEF has the SHA-256 44916a5268fb..., the same as run r30-5's, whose layout
it rebuilt.

::

   figures: bench_line_cycles=512 bench_cycles=90605 ... synth_cells=48831 die_area_um2=6.8062e+06 ... cell_area_um2=7.2693e+05 wire_length_um=4.4434e+06 power_mw=256.05 period_ns=9.52 setup_slack_ns=0.77875 hold_slack_ns=0.10596 ...
   FAIL  drc          3 of 4 items passed, 1435 s
           fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (2359.89, 1076.29) in edc_top
   SIGNOFF FAIL edc (not signed off): 26 passed; failed: drc; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   spares-check: FAIL 16 misses (distance 16)
   clock-check: clk_insertion_ns               4.559      limit <= 4.5   FAIL
   clock-check: clk_skew_ns                    0.839      limit <= 0.7   FAIL
   power-check: idle 2.812 mW against full load 57.570 mW: 4.89%, limit 15%  pass

Sign-off passed every other check: bench 16 of 16, gate-level simulation 24 of 24,
mutants (26 of 30 and 18 of 20), coverage, equivalence, LVS, antennas, IR drop, slack 48
of 48 (setup +0.779 ns at ss, hold +0.106 ns). The lock check was not applicable in the
clone. The own checks passed for reset, floorplan and scan targets (utilization pending),
the scan shift, idle power, parasitic estimates and checkpoint margins, and failed for
these three reasons:

* DRC m3.7: the router closed a hole of 0.1 um2 inside a loop of one clock net on met3,
  at the east edge of gap 3. The kit's technology LEF gives MINENCLOSEDAREA for met1 and
  met2 alone, so the router did not know the rule.
* Clock: one branch of the line store's read gate fed three leaves in the street and a
  fourth 520 um north past line store SRAM buf3, 0.30 pF of wire, and its 42 registers
  read 4.49 to 4.56 ns, while the record queue's and record output's leaves read 3.72 to
  3.85 ns. The tree stage balances on placement estimates, which miss that detour.
* Spares: one strip-processor register lay 125.3 um from its nearest group against 125,
  as legalization and repair had moved it more than the 10 um that the site search
  allows for.

The fixes are in the flow (``runs/release30-1.rst``, trials r30-6 to r30-8): the kit
set-up writes a technology LEF with the deck's minimum hole areas of met3 to met5, the ECO
stage moves a late leaf to a nearer final node of its own gate and delays early leaves,
and the spare search allows 15 um of movement.
