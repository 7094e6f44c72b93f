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
6       ``pix_tready`` low one cycle more, 768 cycles a line ``test=workload``: every
                                                             line must take 512 cycles
17      a gated run that starts on a line with no edge gets  ``test=rescan``: notch
        depth 4 for 0                                        record's depth
23      a commit is copied while the strip processor is busy ``test=rescan``: ACTIVE_TAG
                                                             must not change while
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
94      a region below ``CHIP_MIN_PIXELS`` on the open last   ``test=workload``: a
        line of a strip is not reported                      two-pixel weak spot on the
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
