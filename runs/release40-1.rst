Release 4.0: the search beside a line's window, laid out anew
=============================================================

Release 4.0 mends one fault of releases 3.0 and 3.1 in the sources and lays the block out
anew. This record gives the fault as the testbench showed it, why the mend was not made
in metal, the first layout run l40-1 and its sign-off, the ECO stage's fix of the one
limit that sign-off found broken, and the release run :doc:`release-10`.

Fault and cases
---------------

When a line's first tested word is word 0, the search after a skipped push started the
line at word 0 and cleared the left context of lines ``l-1`` and ``l+1`` with that of
line ``l``. Those lines are read at the same radial index, and where one has a base a
word or more lower, radial index ``base(l) - 1`` lies inside its window, as the up-left or
down-left neighbour of column 0. A region whose tail joins it only there lost the tail
to a region of its own, or, for a weak tail, lost it altogether.

Case ``corner_tail`` (tail below the block) was a listed miss of release 3.1. Case
``corner_tail_above`` (commit e826b0a) puts a weak tail above a weak block that grows
from its one strong pixel at the far corner. On release 3.1's RTL the scans run fails::

   record 0 of source 2 differs: got 6d0e66006899686b_100000024281c603 (type 1 scan 0 line 36)
     expected 6d0e660868996c71_100000024381de03 (type 1 scan 0 line 36)
   extra record: 6d8dc6086c716c71_10000002e1001802 (type 1 scan 0 line 46)
   record 0 of source 2 differs: got 6d0eb20f686b68ac_100000030302fb03 (type 1 scan 0 line 48)
     expected 6d0eb20f6c6d68ac_10000002d3c30103 (type 1 scan 0 line 45)

that is, a chip of 10 lines and 454 pixels and another of 4 lines and 24 pixels where the
model gives one of 14 lines and 478 pixels, and a chip of 12 lines and 763 pixels from
line 48 where the model gives 15 lines and 769 pixels from line 45. On the mended RTL
(commit 8a50340) both pass, and the scans run grows from 888,059 to 1,113,034 cycles
with the two cases. The fault ``corner_context`` of ``make test-faults`` takes the mend
out again and is caught by the same run.

The mend starts such a line at word -1 and ends a line whose last tested word is 63 at
word 64 (the flush), and reads there only the words of lines ``l-1`` and ``l+1``, with
their range tests. No case reaches the right end, because column 255 is classified only
where the base is held at 1792.

Why not in metal
----------------

Any form of the mend must read a word of lines ``l-1`` and ``l+1`` that the search did not
read before, so it needs a new position state and changes in the logic that makes the
read. The lead-and-flush form changes the next state of ``pos_word`` and ``pos_flush``, the
range tests of the two lines' word addresses, the port-1 enables of the four banks, the
zero gating of the three rows, ``pos_test`` and ``line_end``, and adds the register
``pos_lead``. Mapped by hand onto the spare kinds this is about 50 gates at a dozen
places, several inside cones that synthesis merged with the address adders. The setup
slack at ss on release 3.1's layout (release run release-9's DEF and extraction, read with
OpenSTA) is 1.167 ns into ``pos_word``, 1.53 ns into ``pos_line``, 2.01 to 2.04 ns into the
range registers and 2.07 to 3.11 ns at the banks' ``csb1`` pins. A fix through the pool
costs about 1.5 ns at ss for its two legs and the spare gate's stage (``doc/plan.rst``,
"Quantity and placement"), and the mend would put several such stages in a row on the
paths into ``pos_word``. Release 2.1's change of about 100 gates took 31 trials and
moved 238 other nets (:doc:`eco21-1`). The mend was therefore laid out
anew. No trial change in metal was run, so this rests on the estimate.

Layout
------

========  =======  =========================================================================
Run       Commit   Result
========  =======  =========================================================================
l40-1     0d7151b  ``make final`` in ``build/flow``, 8 threads, 19 minutes: die 3093.04 x
                   2200.48 um as release 3.0, 48,976 cells from synthesis, 65 spare groups
                   of 1,973 cells; setup +1.559, +1.150, +0.445, +0.452 and +0.516 ns at the
                   placement, tree, global-route, detailed-route and ECO checkpoints, hold
                   +0.096 ns, 0 overflow, 0 router violations
signoff   0d7151b  ``make signoff`` on l40-1: SIGNOFF FAIL, 28 passed, failed electrical (2
                   pins over the slew limit), open goals (5.7 mm2); make exit 2, and the
                   own checks of the clock and the parasitics did not run validly (below)
l40-2     d12eac1  the ECO stage with the tie split, on a copy of l40-1's routed database:
                   2 tie nets split, 0 router violations, no slew over a limit in OpenSTA
                   on the stage's extraction; setup +0.516, hold +0.096 ns; 66,011 cells,
                   0.739 mm2. ``signoff run --only electrical,slack`` on the same layout
                   in ``build/flow``: electrical 19 of 19, slack 48 of 48, setup +0.653 ns,
                   hold +0.086 ns
========  =======  =========================================================================

Sign-off of l40-1 failed only its electrical check::

   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew13079/A 1.18 ns (at most 1),
     load_slew13078/X 1.175 ns (at most 1)

One tie cell of synthesis, ``_073839_`` at (592.9, 459.7) um, drives the D pin of
``u_core_reset.stage1`` directly, about 940 um away, and through six buffers
(``load_slew13074`` to ``load_slew13079``, which the global-route stage added) the D pins
of ``u_edge_locator.pair_lane[1][1]``, ``u_cfg_sync.awake`` and ``u_reg_reset.stage1``.
``load_slew13078`` (buf_2) drives the 390 um net to ``load_slew13079``, 0.152 pF of wire in
sign-off's extraction and 0.154 pF in the flow's. OpenSTA, run on that layout in a scratch
session whose output was not kept, read 1.19 ns at ``load_slew13079/A`` on the flow's
extraction and 1.18 ns on sign-off's, but the layout tool's timer holds a tie cell's net at
its constant and reports 0.0000 ns at the buffer's output, so the ECO stage's repair
rounds never saw the pin. Sign-off read every other limit and every slack as passing:
setup, hold, DRC, LVS, antennas, bench 16 of 16, gate-level simulation 24 of 24,
equivalence, mutants and coverage.

That ``make signoff`` ended with exit 2. While its own checks ran, the ECO stage of
d12eac1 was committed in the same checkout, so the make ran the new ECO and final stages
for the clock and parasitic checks, which then failed against l40-1's extraction ("14 nets
are partly annotated", "18 extracted nets are not in the layout"). Those checks of l40-1
therefore did not run validly, and the release run gives them.

The ECO stage (commit d12eac1) now follows each non-spare, non-revision tie cell whose
net feeds buffers or inverters to the loads behind them, puts a tie cell of the right
level beside each load, and takes the buffers and their antenna diodes out, with every
other cell locked, before its repair rounds. Loads on the tie cell's own net stay on it,
so ``u_core_reset.stage1`` keeps its unbuffered 940 um net, which sign-off passes. On l40-1's routed database it found two such
nets::

   eco: tie cell _073838_ LO feeds 4 loads through 13 buffers and diodes
   eco: tie cell _073839_ HI feeds 3 loads through 6 buffers and diodes
   eco: 28 cells added, removed, resized or moved and 7 reconnected, on 25 nets, 1 wires destroyed
   eco: detailed route call 1 leaves 0 violations
   eco: 2 buffered tie nets given a tie cell at each load

The repair rounds then ran as before (three rounds, 0 pins left within the margins).

Release run
-----------

Release run :doc:`release-10` built commit ec33816 in a clean clone and ended SIGNOFF OPEN
with only the 5.7 mm2 goal open, every own check passing. Its first attempt, on d12eac1,
stopped in the hand-off readback because a new tie cell and its net had the same name.

===========================  ==============================  ==============================
Figure                       Release 3.1 (release-9)         Release 4.0 (release-10)
===========================  ==============================  ==============================
setup at ss, tt, ff (ns)     +0.781, +2.33, +3.02            +0.653, +2.57, +3.15
hold at ss, tt, ff (ns)      +0.373, +0.190, +0.087          +0.496, +0.186, +0.086
clock insertion, skew (ns)   4.327, 0.653                    4.062, 0.561
electrical                   19 of 19                        19 of 19 (17 of 19 on l40-1)
cell area (mm2)              0.730                           0.739
spare groups, cells          67, 2,035                       65, 1,973
idle power                   4.06%                           5.64%
===========================  ==============================  ==============================

The clock tree is new: its latest register arrives 0.265 ns earlier than in release 3.1,
and the ECO stage's skew step put ten delay cells ahead of early leaves. The worst setup path at ss now lies in the ridge
filter. The pool has two groups fewer, since the site search planned 65 on this placement,
and every near register still has each spare kind within 121.3 um.

Not checked: the metal change was not tried, and no case reaches the search's reads
past the right end of a line.
