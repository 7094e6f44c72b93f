route-4: the draft route kept, repairs on extracted wires
=========================================================

Release-1 left two classes open that the routing stages decide: four pins over
the 1 ns slew limit at ss after two ECO rounds, and parasitic estimates within
10% of sign-off's extraction for only 78.3% to 88.4% of the long nets on met1
to met4 (against 90%). These runs took both at their causes. All ran on
release-1's netlist and floorplan, with the clock-tree stage of
:doc:`clock-1` (trial clk-8), on 8 threads unless said.

Causes read
-----------

*Estimates.* The global-route checkpoint is timed on an extracted two-round
draft of the detailed route. Release-1 took that draft back and routed anew,
so the final wires were not the draft's: of the nets over 40 fF, 88.7% had
their routed capacitance (the flow's own extraction) within 10% of the
draft's. The detailed router loads the sound wires that a database already
holds and routes the rest, so the global-route stage now keeps the draft's
wires and the detailed route finishes them.

*Slew.* On release-1's layout the worst pin, a ``nand2_2`` output, drove
583 um of wire to a load 222 um away: 1.21 ns on extraction against 0.28 ns on
the repair's own wire estimate, which follows the shortest path, so the
repair left it. Every net that the ECO left over a limit was of this kind.
The ECO now steps each such net's driver up its own family while the net keeps
its extracted wire (in a test on release-1's layout the two worst nets went
from 1.21 and 1.13 ns to 0.68 and 0.65 ns), then repairs the rest as before.

*Where.* On final-4's detailed route, the two-pin nets that detour most (up to
887 um of wire for 144 um between their pins) all lie at the south-west corner
of strip store SRAM ``u_a1``, where the east column gap opens into the
street; the router's last violations in each ECO round were there too
(x 2598 to 2621 um, y 1100 to 1110 um). The street west of that corner holds
cells at 60 to 67% in 50 um bins.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Detailed route
     - ECO
     - Result
   * - final-3
     - draft kept; ECO upsizing, up to three rounds (eae61e5)
     - 348 s, no violation; 38 slew and load violations over all scenes,
       setup +0.608 ns on extraction; draft within 10% of the routed
       capacitance for 97.3% of nets over 40 fF (release-1: 88.7%)
     - round 1: 80 pins over, 37 drivers upsized, 134 wires rerouted in
       930 s; round 2: 56 over, 22 of its 23 distinct pins new, a
       detailed route that hovered at 700 violations
     - stopped in ECO round 2
   * - final-4
     - final-3 and a repair round on the draft's extraction before the
       detailed route (c19def4)
     - 544 s, no violation; the draft showed 6 pins over (14 drivers
       upsized), the routed wires 41 violations over all scenes; setup
       +0.364 ns
     - round 1: 90 over, 31 upsized, 1,385 s of routing; round 2: 18 over;
       round 3: 16 over; none left; 2,786 s in all; setup +0.809 ns
     - committed layout
   * - eco-first
     - final-4's routed database, the ECO's touched nets routed first and
       giving way last (scratch, 6 threads)
     - as final-4
     - round 1: 1,925 s of routing; rounds 2 and 3: 46 and 38 over
     - slower and more churn than final-4; not taken
   * - fp-overhang
     - the soft blockages at the gap mouths widened by 40 um on each side
       under the SRAM corners (scratch, 6 threads)
     - stopped after 1,737 s and 1,282 s with 110 violations and 2 antenna
       nets
     - \-
     - worse; not taken

Reading
-------

* Keeping the draft made the estimates follow the final wires and took the
  detailed route from 1,017 s (release-1) to 348 s.
* The repair on the draft before routing found few of the pins that the
  routed wires put over the limit (6 against 41): the detours that cause them
  arise in the router's later rounds. It stays, since final-4 is the layout
  that closed, but it does not lessen the ECO's work.
* The ECO now closes slew at the flow's extraction, at a cost: three rounds
  and 46 minutes, most of it routing round the corner of ``u_a1``. The cause
  there is the floorplan, which gives that corner the buses of the column gap
  and of the street at once; the one floorplan change tried there
  (fp-overhang) made routing fail.

Sign-off of final-4 (run signoff-4)
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the project tree on final-4's layout
(commit c19def4, pending rows of 9623007), 4,126 s in all. A clean clone of
9623007 built the same final DEF in CI (``.ci/run``, 4,168 s, exit 0). The
report's lines:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst clkbuf_leaf_0__000964_/A 1.018 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 4 pins over; worst clkbuf_leaf_0__000964_/A 1.018 ns (at most 1)
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2742 s
   SIGNOFF OPEN edc (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.877 ns (tt +2.527, ff +3.083), hold +0.307, +0.184 and
+0.115 ns at ss, tt and ff, clock-pin slew 90.3 ps, IR drop 12.2 mV, 254.1 mW,
59,370 cells placed. The own checks on sign-off's extraction: insertion
delay of ``clk`` 4.144 ns (limit 4.5; release-1 4.744), skew over all sinks
0.502 ns, parasitic estimates within 10% for 96.5%, 95.1%, 94.1% and 88.1% of
the long nets on met1 to met4 (release-1: 83.9%, 84.4%, 88.4%, 78.3%),
checkpoint margins 1.515, 0.937 and 0.840 ns, idle power 4.18%, scan chains
and reset pass.

Electrical now fails only on clock nets, which the ECO leaves to the tree: the
tree builder drove the 19 leaf buffers of ``u_record_out``'s gated clock from
one ``clkbuf_16`` over 2,854 um of wire (sinks over 1,956 x 631 um), and
sign-off's extraction read their inputs at 1.006 to 1.018 ns where the flow's
read them below 1 ns. Splitting that root net in the clock stage (a clone of
the gate for that spread, or a repeater on the net) is the fix at its cause;
it was not run in this session.
