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
