Release 3.0: mends of the neighbourhood and the scan number
============================================================

Release 3.0 is laid out anew from sources that hold release 2.1's chip join and two
mends of faults that releases 2.0 and 2.1 share. This record gives the faults as the
testbench showed them, the mends, and the layout trials r30-1 to r30-5 that led to the
release's layout. Every trial ran the flow of this repository at 8 threads into a folder
of its own (``make FLOW=build/r30-N``), on the commits named below.

Faults and cases
----------------

The strip processor read lines ``l-1``, ``l`` and ``l+1`` at one word address. Where
two adjacent lines have different window bases, the pixel at the same radial index
stands ``(base difference) / 4`` words away, so the grower and the follower took pixels
4 apart as neighbours and missed true ones. The classifier's idle close and the lost
record took SCANS less ``scan_active``, which is one too low in the slot of a
wrong-length line that would start a scan. After reset that queued an idle close for a
scan that never ends, so strips stopped closing early and commits stayed pending, and a
lost record between scans carried the scan before.

Commit 450617e added the model's side of the neighbourhood mend and four generated
cases, each failing on the RTL of that commit:

===================  ===============================  ==========================================
Case (run)           Content                          Failure on the RTL of 450617e
===================  ===============================  ==========================================
``shifted_lines``    window base 872, 876 on lines    no record for the chip of 24 pixels and the
(``scans``)          46 to 50, 872 again              crack of 15 ("records missing: 2 of 4
                                                      accounted")
``eccentric_parts``  eccentric edge, chips 1 to 3     "record 0 of source 2 differs"; on the old
(``scans``)          pixels wide across strip         neighbourhood 35 of 42 chips did not join
                     boundaries, a crack over 15      and the crack came out as walks of 1, 10
                     lines                            and 4 pixels
``short_first``      a 151-beat line after reset,     "commit still pending 6000 cycles after it
(``rescan``)         40 lines, a commit after them    was made", 5 strip records missing
``lost_between``     80 long lines between scans      "lost record of scan 0 with no scan in
(``queue``)          with ``rec_tready`` low          progress, expected the next scan 1"
===================  ===============================  ==========================================

The strip of rows 32 to 39 of ``short_first`` gives one chip and four crack records in
the model and on the mended RTL, not one of each: ``RIDGE_SHIFT`` 18 turns the chip's
rim into short ridge walks that reach the strip's open first line. The model's mend
changed the records of three older cases (``queue``: seven records become six;
``scans`` and ``waiting``: one crack each grows). The queue run reaches
``lost_between`` only when its own case passes, so on the RTL of 450617e it stops
earlier; on a tree whose only difference from the mended RTL is the old scan number it
fails with the message above.

Commit 8416659 mended the RTL. With the bound checks of ``tb/run_checks.py`` all runs
pass on it and on every later commit of this record. The neighbourhood step stays at
four cycles, and the search reads as many words a line as before where the bases are
equal. The model's cycle estimate for strip 2 of case ``workload``, which the solid chip
of 32 lines by 40 pixels fills, is 7,932 cycles against 7,952 before the mend (the
generator's ``strips.txt`` at f254e8c and at 450617e), and the RTL's workload run ends
after 90,605 cycles against 90,630 in release run release-5.

Layout trials
-------------

========  ========  =======================================  ============================================
Trial     Commit    Stage reached                            Finding
========  ========  =======================================  ============================================
r30-1     8416659   detailed route, stopped                  route_global setup +0.168 ns against the
          (enables                                           0.286 ns margin: shift table, 64-entry
          wait for                                           selection, adder, range test, strip bank
          range)                                             ``csb1``
r30-2     8416659   clock tree, failed                       branch slew 0.607 ns at strip A's port 0
                                                             gated clock, built at 0.598 and not
                                                             repeated (bound 0.6)
r30-3     5b1c830   global route, failed                     tree passed (0.521 ns); 31 gcell edges over
                                                             capacity in one column at the east edge of
                                                             gap 3 in the street, among table nets
r30-4     1cd3114   global route, failed                     2 edges over by one track at the same place
r30-5     37aa5af   final                                    0 edges over, 0 detailed-route violations;
                                                             release-7 rebuilt it and found a met3 hole,
                                                             clock skew and a spare distance over limits
r30-6     6d785d2,  final                                    no hole under the deck's areas; one late
          leaf                                               leaf moved (latest 4.412 to 4.327 ns on the
          move                                               flow's extraction)
r30-7     r30-6,    final                                    12 delay cells on early leaves, judged
          early                                              against the latest register: skew 0.788 to
          delays                                             0.542 ns on the flow's extraction
r30-8     r30-7,    global route, failed                     68 spare groups; setup -0.168 ns on
          spare                                              ``scan_out[0]``, whose 1.6 mm route took
          margin                                             another detour
          15 um
r30-9     r30-7,    final                                    67 groups, check-spares passes; setup
          spare                                              +0.769 ns at global route; a new tree whose
          margin                                             latest sinks are SRAM pins, so the delays
          12 um                                              judged by registers added none (skew
                                                             0.647 ns)
r30-10    af38b40   final                                    early leaves judged against the latest
                                                             sink, SRAM pins included: 30 delay cells,
                                                             skew 0.556 ns, latest 4.132 ns on the
                                                             flow's extraction; setup +0.828 ns
========  ========  =======================================  ============================================

Before r30-2 the enables of the strip banks stopped waiting for the word range test (an
out-of-window word is read at its address modulo 64 and never tested or marked), which
took the worst path of r30-1 off the macros' enables. From r30-3 the clock tree repeats
a net's far loads from 0.55 ns. From r30-4 the candidate search's start line and next
line share one base lookup, and from r30-5 the line and shift tables are reduced to the
processor's strip once, ahead of the six lookups by line, so each table bit drives one
2:1 selection instead of up to four 64-entry selections.

Release run release-7 rebuilt r30-5's layout and failed on three counts
(``runs/release-7.rst``), which trials r30-6 to r30-10 mended: the kit set-up writes a
technology LEF with the DRC deck's minimum hole areas of met3 to met5, so the router
keeps to them; the ECO stage moves a late clock leaf to a nearer final node of its own
gate and puts delay cells ahead of early leaves, on its own extraction; and the spare
search allows 12 um of movement after it instead of 10. Trials r30-6, r30-7 and r30-10
differ from the trial before only from the ECO stage on (r30-6 also from the detailed
route). The flow's extraction read the clock 0.10 to 0.15 ns earlier than sign-off's on
r30-5 (latest 4.412 against 4.559 ns), so the ECO stage aims 0.25 ns under the insertion
limit and 0.15 ns under the skew limit. The final figures are those of release run
release-8 (``runs/release-8.rst``).

===============  ===========  ============  ============  ============  ============
Checkpoint       r30-1        r30-3         r30-4         r30-5         release 2.0
===============  ===========  ============  ============  ============  ============
place            +1.288       +1.413        +1.747        +1.437        +1.134
clock tree       +0.937       +1.235        +0.847        +1.051        +0.803
global route     +0.168       overflow 31   overflow 2    +0.660        +0.520
detailed route   \-           \-            \-            +0.689        +0.587
cells (route)    67,186       \-            \-            65,613        60,312
===============  ===========  ============  ============  ============  ============

Slacks are setup WNS at ss from the flow's checkpoints (ns). Release 2.0's column is
from the rebuild of its sources on this machine (final DEF e7b333df, as release-5).
Synthesis of the mended RTL gave 48,846 cells and 13,161 registers (release 2.0: 45,266
and 12,539); the 512 flip-flops of the shift table account for most of the new
registers. At the same 28.1% utilization the street grew by 48.30 um and the die by 48.96 um, so the die is
3093.04 x 2200.48 um (6.806 mm2) against 6.655 mm2, and the supply feed points were
written again (e1c2133).
