Release 3.1: the search to the end of the line, in metal
========================================================

Release 3.1 mends one fault of release 3.0 by a change in metal on release 3.0's layout.
This record gives the fault as the testbench showed it, the form of the mend, the trials
t31-1 to t31-3 of the change stage, the audit of the neighbourhood logic that went with
it, and a whole sign-off of the result in the working build (t31-4). The release run is
:doc:`release-9`.

Fault and case
--------------

The search after a skipped push bounds each line by the region's radial indices less one
and plus one. For a region with a pixel at radial index 2047 the upper bound is index
2048, word 512 (``box_word_last`` = 10'h200), and ``window_word()`` read bit 9 of it as a
sign, so word -512 gave a last tested word of 0. The search then tested none of the
region's words, or started above its last word and never ended a line, until the strip's
deadline cut the strip in the grower phase.

Case ``last_index`` (commit 4c5978a, run ``saturate``) holds four solid strong blocks
that overflow the stack, three of them up to radial index 2047 and one ending at 2046,
and a strip strong from 1792 to 2047 on all 32 lines, paced so that its deadline leaves
45% margin. On release 3.0's RTL the run fails::

   checks: test=saturate: BENCH FAIL saturated strip where none is expected:
   0000000000000000_4000000408040000 (type 4 scan 0 line 64)

Strips 2, 3 and 4 send saturated records at strip line 4 of the grower instead of their
chip records of 960, 480 and 1280 pixels, and the full strip sends a chip of 8116 pixels
and ten small chips on lines 220 to 223 instead of one chip of 8192 pixels. Strip 5 (one
pixel short of the line) gives its chip of 980 pixels on both RTLs. On the mended RTL the
run passes with 6 of 6 records after 344,794 cycles.

Form of the mend
----------------

Word 512 lies past every window, since window bases stop at word 448 (forecast 8191 gives
base 1792). Two forms give the same records. Carrying one more bit into
``window_word()``, or loading 63 into ``window_test_last`` and ``window_word_last`` when
bit 9 is set, changes the next state of 12 registers whose enables synthesis folded into
their input gates, so a change in metal would need a gate in front of each and the
enable net found by structure. Ending the line on the flush whenever ``box_word_last[9]``
is set changes only the comparison of ``window_test_last`` with 63 that ``line_end``
reads, so the change in metal is two gates: the RTL of commit 7dfd6e3 takes that form.
The lower bound, -1 for a region at radial index 0, was read as signed and is correct.

Change stage trials
-------------------

Each trial ran ``flow/bound_eco.tcl`` at 8 threads on a copy of release 3.0's final
database from release run release-8 (final DEF e3c807c6), then the final stage. The stage
takes about 20 s.

======  ================================================  ================================================
Trial   Change                                            Result
======  ================================================  ================================================
t31-1   first version of the stage                        0 violations; setup +0.687 ns, but the log's
                                                          paths show ideal clocks: the stage set
                                                          ``clock_tree_built`` without reading the
                                                          constraints again
t31-2   constraints read after ``clock_tree_built``;      0 violations, 0 pins over a limit; setup +0.828,
        every other net held by don't-touch alone         hold +0.099 ns, as release 3.0's ECO stage; 19
                                                          nets outside the change rerouted (up to 4.1 um
                                                          of wire)
t31-3   every other net's wires held as fixed metal       0 violations; every net outside the change keeps
        in a first attempt, undone only on a              its wires (``checks/eco/untouched.py``); setup
        violation or a shut-in pin                        +0.828, hold +0.099 ns
======  ================================================  ================================================

No trial needed the second attempt, with the other nets' wires free, so that branch of
the stage has not run. The stage found the comparison on ``_002396_`` (a NAND3 of an AND4 and bits 0 and 1), the
inverted bound bit on ``_017467_`` (an inv_6 of ``box_word_last[9]`` whose load stands
25 um from the comparison), and took ``spare_g27_nand2_1_0`` and ``spare_g27_inv_2_0``.
Eight nets change: the comparison, the inverted bit, the two new nets, the two tie nets
of group 27 that held the spares' inputs, and the revision bit's two nets.

The routed netlist of t31-2 (the same gates as t31-3) is EQUIVALENT to the RTL of
7dfd6e3 (``make equiv``, about 1 minute). Release 3.0's routed netlist against the same
reference is NOT-EQUIVALENT ("1379 registers have no partner"), so the proof sees the
change.

Audit of the neighbourhood logic
--------------------------------

Every field of release 3.0's neighbourhood logic (shift table, shifted word and side
addresses, range flags, stack entry columns, radial bounds, the base look-ahead, the
follower's fields) was read against the plan and the model for its range ends and how it
is read, and a unit bench of the strip store and strip processor compared about 75,000
random strips with the model's strip processor, bases 0 to 448, steps up to 448 words,
columns 0 and 255 and lines 0 and 31 among them. No other field reaches the end of its
range with the wrong sign. Two other faults were found, neither of them this release's
change:

* The search clears the left context of lines ``l-1`` and ``l+1`` at the first word of
  each line, which is wrong where the base steps by a word or more. A candidate at
  column 0 whose only visited neighbour lies just left of word 0 on the line above or
  below is never found, so a region can come out as two chips. Case ``corner_tail``
  shows it on release 3.0 and on release 3.1. The mirror case at column 255 needs a base
  above 1792 and cannot occur in the block. The audit's mend (four flops, two byte
  selects and the SRAM port 0 enables) is not made in this release.
* The model sets record bit 0.3 on every chip of a one-row strip closed early whose
  line 0 is no scan start, which the interface description does not allow; the RTL gives 0.
  Case ``one_row`` shows it.

Both stay as listed misses in ``signoff/pending``.

Sign-off in the working build (t31-4)
-------------------------------------

``make signoff`` in the working build at commit 708dcc6, while the full strip of case
``last_index`` was being added to the working tree's bench, rebuilt
release 3.0's final DEF (e3c807c6, as release-8) and ended SIGNOFF OPEN, 30 passed, with
only the outline goal open. Frozen passed 9 of 9 (0 cells added, removed, resized or
moved, 8 nets rerouted). Setup and hold read +0.781 ns at ss and +0.373, +0.190 and +0.087
ns at ss, tt and ff, as release-8. Every own check passed: the clock at 4.327 and 0.653 ns,
the spare pool with 2 cells of group 27 in use, the untouched nets, and the spare paths
at +2.637 ns setup (ss) and +0.746 ns hold (ff).
