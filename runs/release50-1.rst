Release 5.0: the edge locator behind a short line, laid out anew
================================================================

Release 5.0 mends one fault of every release up to 4.0 in the sources and lays the block
out anew. A first release attempt stopped in the hand-off check of the block's timing
model, and the outputs were given stronger buffers before the release run
:doc:`release-11`.

Fault and cases
---------------

The edge locator took ``line_good`` and ``line_info`` into one register (``good_hold``,
``edge_info``) at every ``line_end`` and read them when the line's result left its
pipeline, seven cycles later (``edge_valid <= finish_delay[3] & good_hold``). A line of
the wrong length that ended inside those seven cycles overwrote both with its own flag
and context. At four lanes a beat arrives every second cycle, so a short line of 1 to 3
beats sent right behind a good line does this, and at two lanes a line of one beat. The
good line's edge then never reached the predictor and the notch detector, and a notch
run that this line ended was cut short by the end of the scan and not reported.

Cases ``short_behind_1``, ``short_behind_2`` and ``short_behind_3`` (commit 70f0e0d)
hold a scan whose edge stands at 4000 quarter pixels, one line outside the gate at 4100,
and a last good line back in the gate at 4002, followed without a gap by a short line
of 1, 2 or 3 beats. ``short_behind_pair`` has two lines outside the gate (4100 and 4120)
and a short line of one beat. On release 4.0's RTL the scans run fails on each, for
example::

   BENCH FAIL records missing: 3 of 4 accounted
   1 records of source 1 missing, first 7d00000000000000_30000000e0040640 (type 3 scan 0 line 14)

The same holds for ``short_behind_1`` at two lanes (``make bench-two-lanes``), and
for ``short_behind_pair`` with ``..._30000000e0080780``. On the mended RTL (commit
9d939b1) all pass, each with the notch record of scan 0 from line 14 (length 1, depth
100, or length 2, depth 120, forecast 4000), the line error record and the scan end
record of a wrong length. The fault ``short_behind`` of ``make test-faults`` puts the
old edge locator back and is caught by the scans run.

The mend lets only the end of a good line into the delay line and into ``edge_info``.
A line that is not good no longer touches either, and its result, which was discarded
before, is not formed. Good lines are a whole slot apart, so the context stays until
its result leaves, and an assertion holds that no good line ends while one is in the
pipeline. A second assertion holds the zero-cycle margin between the next line's word
0 at the peak tracker and the snapshot of the line before. Synthesis gives 48,908
cells, against 48,976 in run l40-1.

Units read for the same cause
-----------------------------

Every unit that takes a line's, row's or strip's context, flag or settings at one event
and reads it at a later stage was read against the shortest spacing of the event that
could overwrite it. After a short line the pixel input holds the next line until the
short line's slot is over, and good lines are a slot (512 cycles at four lanes) apart.
The line sequencer's ``line_info`` is overwritten two cycles after a good line ends,
but its only reader now takes it at that end. Its ``context_*``, ``error_record``,
``end_record`` and the pixel input's ``error_beats`` are read at the same edge at which
the next line could change them, with no cycle to spare but no loss. ``line_cfg`` and
``scan_cfg`` change only with the next good line, or four scans later. The predictor's
line registers, the notch detector's run, the window former's and ridge filter's
per-word context, the classifier's row and strip registers, the strip processor's
pending strip, the grower, the follower, the record builder, the counters and the
register file each hold their context for far less than the spacing of the event that
replaces it. None has the fault. This rests on reading the RTL, and no formal proof was
run. The reading also found that the classifier's comment on the first row of a scan
gave the wrong reason, and the comment was corrected.

Why not in metal
----------------

The mend is one AND of ``line_end`` and ``line_good`` in front of ``end_delay[0]`` and the
enable of ``edge_info``, and ``edge_valid`` taken straight from ``finish_delay[3]``. A
spare ``nand2_1`` and ``inv_2`` near the edge locator and an estimated 40 moved pins
could make it in metal, so the pool would likely serve it. The project's build has been the one-step build from
the sources since release 4.0, with no frozen table and no base layout, and a change in
metal would bring back release 3.1's two-step build, its patch of the sources back to
the base and the frozen check. The all-layer run was chosen because its path was known
to close, as release 4.0's did. No trial change in metal was run.

Layout
------

========  =======  =========================================================================
Run       Commit   Result
========  =======  =========================================================================
l50-1     9d939b1  ``make final`` in ``build/flow``, 8 threads, 33 minutes: die 3093.04 x
                   2200.48 um as release 4.0, 48,908 cells from synthesis, 64 spare groups
                   of 1,942 cells; setup +1.545, +0.976, +0.392, +0.286 and +0.286 ns at
                   the placement, tree, global-route, detailed-route and ECO checkpoints,
                   hold +0.108 ns, 0 overflow, 0 router violations, 66,492 cells
signoff   9d939b1  ``signoff run --only slack,electrical,clocks,parasitics,routing,antenna,
                   placement`` on l50-1: SIGNOFF PARTIAL, 7 of 7 passed; setup +0.511 ns
                   at ss, hold +0.099 ns at ff, electrical 19 of 19
l50-2     2bfb071  ``make final`` in ``build/flow`` from the global-route stage on, with
                   buf_4 at the outputs, 21 minutes: setup +0.539, +0.417 and +0.417 ns at
                   the global-route, detailed-route and ECO checkpoints, hold +0.106 ns,
                   0 overflow, 0 router violations, 66,377 cells; ``make handoff``: the
                   model within 86.0 ps of flat timing (``rec_tlast``, ss)
========  =======  =========================================================================

Run l50-1 started from the working tree before the peak tracker's assertion and the
classifier's comment were added. Synthesis of commit 9d939b1 gave the same netlist,
byte for byte, so the stages after it were not run again.

The ECO stage split two buffered tie nets, as in release 4.0::

   eco: tie cell _073742_ LO feeds 4 loads through 12 buffers and diodes
   eco: tie cell _073743_ HI feeds 2 loads through 2 buffers and diodes
   eco: 2 buffered tie nets given a tie cell at each load

and its first repair round upsized 10 drivers, after which nothing was left within the
margins. The worst setup path at ss runs from the strip processor's ``proc_strip`` to
an address pin of strip bank B2.

Hand-off model check
--------------------

A first release attempt, a clean clone of commit 4e2d7b4 with ``make signoff
SIGNOFF_ARGS=--record``, built the same layout as l50-1 (final DEF e6da8029... on both)
and stopped in ``make handoff``, before the sign-off, because the block's timing model
read one port more kindly than flat timing by more than the check's 100 ps::

   ports-check: ss_100C_1v60 output_min the model is at most  101.3 ps kinder, at pix_tready (4.392 against 4.291 ns)
   ports-check: tt_025C_1v80 output_min the model is at most   58.0 ps kinder, at pix_tready (2.382 against 2.324 ns)
   ports-check: ff_n40C_1v95 output_min the model is at most   36.5 ps kinder, at pix_tready (1.575 against 1.538 ns)
   ports-check: FAIL ss_100C_1v60 pix_tready output_min: model 4.392 ns, flat 4.291 ns

Release 4.0's model came within 88.2 ps (release-10, at ``rec_tdata[11]``). The model
gives each output's clock-to-output as a table over the output's load, and at ss it reads
the early arc at the wrapper's 20 fF between points at 6 fF and 96 fF. Every output had
a buf_1 as its port buffer from the global-route stage, and 110 were still buf_1 in the
final database. In a scratch session on the attempt's final database, swapping the 116
output buffers for buf_4 and writing the model again took ``pix_tready`` to 71.4 ps at
ss, and buf_8 to 63.4 ps. A fresh extraction of the swapped layout stopped on two wiring
faults that the swap made (an open on ``scan_out[9]`` and a touch on ``rec_tdata[62]``),
so both trials reused the attempt's extraction, and the buf_2 trial gave no figure. The
rest of the gap was not traced. In release-11, the repairs after the port buffering
resized ten scan outputs, and every functional output keeps its buf_4. The global-route stage now buffers the
outputs with buf_4 (commit 2bfb071), and the run after it is l50-2.

Release run
-----------

Release run :doc:`release-11` built commit 2bfb071 in a clean clone and ended SIGNOFF OPEN
with only the 5.7 mm2 goal open, every own check passing.

===========================  ==============================  ==============================
Figure                       Release 4.0 (release-10)        Release 5.0 (release-11)
===========================  ==============================  ==============================
setup at ss, tt, ff (ns)     +0.653, +2.57, +3.15            +0.530, +2.31, +3.01
hold at ss, tt, ff (ns)      +0.496, +0.186, +0.086          +0.458, +0.202, +0.102
clock insertion, skew (ns)   4.062, 0.561                    4.474, 0.576
model against flat (ps)      88.2 (``rec_tdata[11]``)         86.0 (``rec_tlast``)
cell area (mm2)              0.739                           0.733
spare groups, cells          65, 1,973                       64, 1,942
idle power                   5.64%                           4.18%
===========================  ==============================  ==============================

The clock tree is new, and its latest register is clocked 26 ps inside the 4.5 ns limit on
sign-off's extraction. The ECO stage read 83 leaves later than its 4.25 ns aim on its own
extraction, up to 4.322 ns, and found no nearer tree node for any of them. This passes,
with the smallest margin of any release, and is listed in the README.

Not checked: the metal change was not tried, no formal proof backs the reading of the
other units, and ``short_behind_2``, ``short_behind_3`` and ``short_behind_pair`` run at
four lanes only.
