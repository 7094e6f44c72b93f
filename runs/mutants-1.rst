mutants-1 and mutants-2: mutant draws on the RTL
================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic, and asks for 26 and 14 of them caught by the bench. The draw is fixed
by the expressions' text and was not changed.

mutants-1 (commit 1dad35f) caught 19 of 30 over all modules and passed the
control draw. Each survivor was read back to the line that it changes, and the
bench got the tests below. mutants-2 (the commit that adds ``test=rescan``)
caught 24 of 30 and 16 of 20.

======  ===================================================  ==========================
Mutant  What it changes                                      Caught by (mutants-2)
======  ===================================================  ==========================
2       an unvisited strong pixel up and to the left looks   ``test=rescan``: chip of
        visited in the search after a stack overflow, so a   749 pixels for 653, and
        separate region is merged                            the inner stain missing
6       ``pix_tready`` low one cycle more, 768 cycles a      ``test=workload``: every
        line                                                 line must take 512 cycles
17      a gated run that starts on a line with no edge gets  ``test=rescan``: notch
        depth 4 for 0                                        record's depth
23      a commit is copied while the strip processor is      ``test=rescan``: ACTIVE_TAG
        busy                                                 must not change while
                                                             STRIP_BUSY is set
26      the search after an overflow reads the line below    ``test=rescan``
        from the wrong banks
======  ===================================================  ==========================

Six survivors change no output, and the command's equivalence analysis did not
settle them within its time on this design:

* 8: a micro-operation of the forecast multiply is chosen one step early, and
  the carry that it computes is never used.
* 9 and 12: one orientation bit of lane 3, and one of a strip word read on port
  0. The orientation bits are written into the strips, but no unit and no record
  reads them. This is a weakness of the specification (listed in
  ``doc/design_review.rst`` as D5), not of the bench.
* 14: bit 20 of the LOST counter, which a million dropped records would reach.
* 24: the line sequencer's clock gate held open, which costs power only.
* 29: the reset of the forecast table's tracked flags, each of which is written
  by the line before the row that reads it.

24 of 30 is therefore the most that this draw allows with the present
function. The miss stays in ``signoff/pending``.

mutants-3: the draw on the RTL with strips across scans
-------------------------------------------------------

The RTL of commit 18e968f changed enough text that the draw changed too.
mutants-3 (``--only design,bench,coverage,mutants`` on commit d62ab82) caught
25 of 30 over all modules and 18 of 20 in control logic. Mutant 9 of the old
draw (an orientation bit) is now caught by the crack record's tip orientation.
Two control survivors of the first run on 18e968f got new case content, and
each was seen to fail on a mutated copy of the RTL and pass on the original:

======  ===================================================  ==========================
Mutant  What it changes                                      Caught by
======  ===================================================  ==========================
94      a region below ``CHIP_MIN_PIXELS`` on the open       ``test=workload``: a
        last line of a strip is not reported                 two-pixel weak spot on the
                                                             open last line of strip 1
96      the search box after a stack overflow never shrinks  ``test=saturate``: a strip
        to the region's last column, so the search takes     of four overflowing bands
        longer                                               must finish within the
                                                             9,250-cycle gap after it
======  ===================================================  ==========================

The survivors below were each run through all eleven bench runs on a mutated
copy, and every run passed. That supports the reasons given but is no proof.

* 9 (all): the forecast multiply's step decode sets its operation one step
  early, and the decision step sets the same value again.
* 12 (all): bit 3 of a strip word read on port 0. Port 0 is read only for the
  side words of a neighbourhood step, whose orientation bits nothing tests, and
  for the marks of visited pixels, which are never crack tips.
* 14 (all): bit 20 of the LOST counter, which needs about a million dropped
  records, far beyond the bench's 40 seconds.
* 22 (all): the core-idle hold after the last row is shortened, but it still
  lasts until the classifier's last write, so a waiting commit is taken up to
  four cycles sooner, which the idle rule allows.
* 24 (all) and 101 (control): a clock gate held open, which changes power only.
* 109 (control): the grower's advance pulses during crack walks change only
  the tallies of regions already reported, which the next region clears.

25 of 30 is therefore the most that this draw allows, and the miss stays in
``signoff/pending``.

mutants-4: the draw on the RTL with the D7 to D9 fixes
-------------------------------------------------------

The fixes of D7, D8 and D9 (commit d7bc9d6) moved the draw once more. Its first
run caught 26 of 30 over all modules and 18 of 20 in control logic, so both bars
were met with six survivors. Each survivor was applied by hand to a copy of the
RTL and run through all twelve bench runs with the bound checks of
``tb/run_checks.py``. Three of them break a rule that the specification gives,
and ``tb/bind_checks.sv`` now has a check for each of those rules:

* Every ``clock_gate`` instance (26 in all) must give no gated edge inside the
  idle window of ``test=idle``. This is the window in which idle power is
  measured. It opens 100 cycles after a snapshot shows neither ``SCAN_ACTIVE``
  nor ``STRIP_BUSY``, when every expected record has arrived and the input has
  been quiet for longer than ``IDLE_CYCLES`` (2,048), and it closes at the end
  of the case's 40,000-cycle idle item. No register access is made inside it.
* Every byte that is written as visited (class 3) into a strip bank must keep
  bits 5:0 of the byte that it replaces. The check keeps its own copy of
  everything written on port 0 of the eight banks.

The specification does not say when a unit's clock must stop. Section "Clocks
and modes" of the specification (``doc/plan.rst``) gives every unit its own
clock gate and every macro clock pin a gate, and names the input stage, the
crossings and the reset synchronizers as the only logic that runs ungated. The idle power target (at
most 15% of full load, in the README's table of targets) counts the clock tree
and depends on those gates being closed while the block has no work. The gate
check takes that reading and nothing more: in a stretch where the core is idle
as section "Registers and clock-domain crossings" defines it, the input has
passed its idle count, and no record or register access is in progress, no
gated clock may run. The mark rule is written out in section "Region grower":
every pixel of a region is marked visited, class 3 with the other bits kept.

On the RTL, all twelve runs pass with both checks. No gate gave an edge in the
33,738 cycles of the idle window, and 24,400 marks were checked over the runs
without a change. ``python3 tb/run_checks.py --selftest`` also puts a fault in a
copy of the RTL for each new check (the line store's gate enable tied to 1, and
the side word's mark written from the centre word), and each fault fails its
run.

======  ===================================================  ==========================
Mutant  What it changes                                      Caught by (bound checks)
======  ===================================================  ==========================
24      the line sequencer's clock gate is held open         gate check, ``test=idle``:
                                                             33,738 gated edges in the
                                                             window
101     the ridge filter's clock gate is held open           gate check, ``test=idle``:
                                                             33,738 gated edges
12      bit 3 of the held port 0 word of strip B bank 1 is   mark check in
        cleared, so a side word's mark writes orientation    ``test=workload``,
        bit 0 as 0                                           ``saturate``, ``rescan``,
                                                             ``scans`` and ``commits``
======  ===================================================  ==========================

The failing lines on the mutated copies read::

   checks: test=idle: BENCH FAIL edc_tb.dut.u_line_store.u_clock_gate.u_idle_gate_check: gated clock runs in the idle window
   checks: test=idle: BENCH FAIL edc_tb.dut.u_ridge_filter.u_clock_gate.u_idle_gate_check: gated clock runs in the idle window
   checks: test=workload: BENCH FAIL edc_tb.dut.u_strip_store.u_strip_mark_check: mark d2 over 5a changes its other bits (strip B bank 1 word 22 byte 0)

These three still count as survivors in sign-off's draw. Sign-off's bench must
not reach inside ``dut``, so the bound checks are not part of it, and none of
the three changes a port. Mutant 12 also falls under D5 of
``doc/design_review.rst``: only a crack tip's orientation reaches a record, and
a tip is never a visited pixel.

The other three survivors were run the same way, and all twelve runs passed
with every check. The specification defines nothing that separates them:

* 9 (all): the predictor's ``op`` is set to ``OP_SUB_LOW`` in the ``MAGNITUDE``
  step, one cycle before ``DECIDE`` sets the same value. In that cycle ``op``
  only picks the shared adder's operands. The work register and the sections do
  not take the sum in ``DECIDE``, and the carry that it leaves is overwritten in
  the first section step, which adds its own carry of 1. No state that a later
  step reads is different.
* 14 (all): bit 20 of the LOST counter. Reaching it takes 1,048,576 dropped
  records. No unit makes more than about one record per four-cycle
  neighbourhood step, so a run would need over 4.2 million cycles, and at the
  bench's 90,000 to 160,000 cycles a second that is at least 26 s for this run
  alone. The twelve runs take 15.5 s now, and the limit for all of them is 40 s.
* 109 (control): the grower's advance also pulses during crack walks. This only
  changes the grower's tallies and stack, which the next region's start clears.
  During walks the line table is addressed from the step line, not from the
  grower, and the grower runs on the strip processor's clock, which runs through
  the walks in any case. No record changes, and neither does an idle clock.

The rerun on the current RTL (``signoff run signoff/edc.toml --only mutants -j 2``)
drew the same 50 mutants with the same verdicts. While ``signoff/pending`` still
held the ``edc:mutants`` row, the check failed on that row alone ("nothing fails
under the pending row edc:mutants: remove the row"). With the row removed it
passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 756 s
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

===================================  ===========  ============  ======================
Run                                  All modules  Control       Also failed by the
                                                                bound checks
===================================  ===========  ============  ======================
mutants-3 (commit d62ab82)           25 of 30     18 of 20      none
mutants-4, before the new checks     26 of 30     18 of 20      none
mutants-4, with the new checks       26 of 30     18 of 20      12, 24, 101
===================================  ===========  ============  ======================

The sign-off bench, with the idle window added to ``test=idle``, passed all
twelve runs (``--only bench``, 16 of 16 items).

Not checked: the reasons for 9 and 109 rest on reading the RTL and on passing
runs, and no equivalence proof was run for them. The figure for 14 is an
estimate from the record rate. The bound checks run only through
``tb/run_checks.py``, which ``make ci`` does not call.

mutants-5: the draw on release 3.0's RTL
----------------------------------------

The RTL of release 3.0 (commit 37aa5af) moved the draw again, and the check
failed with two new survivors:

.. code-block:: text

   all      83.333 % (at least 85), 25 of 30 caught
   control  85 % (at least 70), 17 of 20 caught

The other six survivors change the same expressions as in mutants-4, whose
reasons are given above. Mutants 99 and 107 of this draw are 101 and 109 there,
and 9, 12, 14 and 24 keep their numbers.

Mutant 1 (all) sets bit 3 of the last word that the candidate search reads on a
line. Where that bit is clear, the line is read eight words further. A candidate
must touch a visited pixel of the region being grown, so it never lies in the
extra words, and no record changes. Only the time taken grows, by eight cycles
for each such line that a search reads to its end. The four bands of strip 5 of
``saturate`` each end with a search of 32 lines. Two of them are read eight words
further on every line, which adds 512 cycles, and the deadline after the strip
leaves about 3,200 cycles to spare.

The ``saturate`` run now also checks the time between the chip records of the
bands. ``generate.py`` sets each limit from the model's estimate of the cycles
between the two records, from the costs of section "Region grower" of the
specification, with a margin of 32 cycles a region and 16 a search for the
latencies that the costs leave out. The limits are written to
``tests/cases/saturate/timing.hex``, and the bench fails a run whose record
arrives later. The design takes 1,006 cycles for each of the three limits of
1,049, 5 more than the estimate. The band at columns 69 to 75 ends each line of
its search on word 20, whose bit 3 is clear, and with the mutant it takes 1,262
cycles. The bands that end on words 10 and 15 are not slowed, and the band that
ends on word 5 follows a record of another strip, so it has no limit.

Mutant 109 (control) never clears the predictor's accumulator. Between the last
step of one product and the first of the next, the clock gives it six edges
(``ROUND``, ``STORE``, the edge that takes ``edge_valid``, ``RESIDUAL``,
``MAGNITUDE`` and ``DECIDE``), each of which halves it with a term of 0. The next
product then starts from the accumulator's last value divided by 64, about the
forecast over 128 (31 near pixel 1000). The serial multiply halves the
accumulator at each of its 21 steps, so this remainder is added to the lowest
bits of the sum ``acc``, and the forecast changes only where ``acc`` lies within
the remainder below a rounding half. At ``PREDICT_K`` = 1 this never happens,
because every coefficient is a multiple of 4,096. At 2 to 6 the chance is about
3 in 100,000 a line, and in the existing cases no sum came closer than 2,211
units of 2^-20 quarter pixel below a half.

The new case ``rounding`` draws an edge that wanders by a few quarter pixels at
``PREDICT_K`` = 3 from a seed chosen so that the forecast for line 66 rounds a
sum 7 units below the half. A notch starts on line 66, and its record carries the
forecast. The ``scans`` run takes the case last. With the mutant the forecast is
3998 for 3997.

Both mutants were applied by hand to copies of the RTL and the bench was run on
each. The failing lines read::

   BENCH FAIL records 15 to 16 of saturate took 1262 cycles, more than the limit of 1049
   BENCH FAIL record 0 of source 1 differs: got 7cf0000000000000_3000000420200530 (type 3 scan 0 line 66) expected 7ce8000000000000_3000000420200530 (type 3 scan 0 line 66)

On the RTL both runs pass. The rerun drew the same 50 mutants, and only 1 and 109
changed their verdict:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 208 s
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

===================================  ===========  ============  =================
Run                                  All modules  Control       Survivors
===================================  ===========  ============  =================
mutants-5, before the new tests      25 of 30     17 of 20      1, 9, 12, 14, 24,
                                                                99, 107, 109
mutants-5, with the new tests        26 of 30     18 of 20      9, 12, 14, 24,
                                                                99, 107
===================================  ===========  ============  =================

The sign-off bench passed all twelve runs (``--only lock,design,bench``, 16 of 16
bench items), and so did ``tb/run_checks.py`` with the bound checks. The twelve
runs took 18.7 s and 19.8 s in two sign-off runs of the bench, ``scans`` 6.3 s and
7.2 s of it.

Not checked: the margin of the time limits rests on one measured strip, and only
one of its three limits sees mutant 1. The six known survivors were not run again
through the bound checks. The mutated copies were run through the plain bench
and not through ``tb/run_checks.py``.
