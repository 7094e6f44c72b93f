Release 2.1 change trials
=========================

The change stage ``flow/join_eco.tcl`` was developed in trials j21-1 to j21-31, each a
run of the stage alone on a copy of a final database (8 threads unless noted, about one
to six minutes each). Trials j21-1 to j21-21 ran by mistake on the final database then in
``build/flow``, an older layout of the same sources (60,887 cells, 60 spare groups), and
not on release 2.0's (60,312 cells, 62 groups, DEF SHA-256 e7b333df); the pool near the
line registers differs between the two. From j21-22 every trial used release 2.0's
database (release run release-5), and ``make eco-final`` rebuilt release 2.0 from its
sources first, with the same final DEF. Setup and hold are the stage's own figures at
the slow and fast corners on its extraction; the flow's worst release path stays at
0.583 to 0.587 ns on release 2.0's database.

=========  =========================================================  ==============================================
Trial      Change                                                     Result
=========  =========================================================  ==============================================
j21-1      each gate on the nearest free spare to its neighbours      routed clean; setup -3.595 ns: base registers
                                                                      drifted 400 um east with the comparisons, and
                                                                      the carry chain crossed four groups
j21-2      adders at their field, base registers at their side        setup -0.833 ns into the grower's
                                                                      ``last_low[0]``: the record pin that the stage
                                                                      took over sat behind an inverter that the
                                                                      grower's comparisons share, so the change
                                                                      altered the grower
j21-3      the pin behind a shared inverter, fed by an inverted       setup +0.351 ns; 186 slew misses: comparison
           field (7 of 24 fields)                                     XORs spread over seven groups, 170 to 290 um
                                                                      legs from the line table's read register, and
                                                                      a 650 um leg from an inverter
j21-4      a buffer of the pool on each leg beyond a reach            36 buffers, some 500 um from their drivers;
                                                                      rejected
j21-5      bases from ``look_base`` beside the join groups (RTL:      9 nets over the slew limit, up to 1.14 ns
           the hit delayed one cycle more), comparisons in three
           groups, buffers only within 40 um of the driver
j21-6..10  selects at ``look_base``, adders with each bit's           no slew miss; 128 untouched nets with other
           propagate, sum and carry in one group, a tied-low          wires with every other net under don't-touch
           multiplexer as buffer, NANDs tied high for inversion       (j21-10), as many without (j21-11h0)
j21-11h2   other nets' wires held as FIXED                            the router stopped: one spare output shut in
                                                                      (DRT-0073)
j21-12..18 held nets within 0.5 um of a shut-in pin or of a           6 to 15 untouched nets changed; one given-back
           violation given back, short nets first; a diode of the     long net broke the antenna rule (met3 side
           pool on each 700 um hit leg                                wall 963 times its gate area, limit 400)
j21-19..21 a shut-in spare set aside and the change planned again     3 untouched nets changed, by up to 1.3 um of
                                                                      wire; one line register at 1.005 ns of slew
j21-22..25 release 2.0's database: only two general groups within     slews up to 2.24 ns between comparison groups
           100 um of the line registers                               180 um apart
j21-26..29 comparisons in two groups (the fifth bit by NOR and        with held wires: 4 to 25 untouched nets changed
           AND-OR-invert); clkbuf_4 and delay cells as buffers;       and a spare XOR at 1.23 ns into its NOR,
           buffer kinds in order of strength                          led round held wires (j21-28); without: clean,
                                                                      238 untouched nets changed (j21-29A)
j21-30     the held attempts first, then, where the held route        held attempts: 49 nets given back, 8 pins over
           leaves a pin over a limit, one attempt with no net held    the limit; last attempt: 0 violations, 0 pins
                                                                      over a limit, setup +0.584, hold +0.092 ns;
                                                                      238 untouched nets changed
j21-31     the layout tool's own commands moved behind                same final DEF as ``make eco-final``
           ``tools/change_options.tcl``                               (SHA-256 f0cc44df)
=========  =========================================================  ==============================================

Held wires
----------

The router loads the wires of every other net and moves them where the change needs
room, whether or not they are marked don't-touch. As FIXED metal they stay, but the
change then needed room at two places that it could not get without moving them: a
spare multiplexer's output that no access point reached, set aside on the next attempt,
and the comparison groups, where the change's own wires ended in violations until the
held nets beside them were given back. With release 2.0's thin pool beside the line
registers, the wires that the router then led round the held ones left a spare XOR's
output at 1.23 ns of slew, against the limit of 1.0 ns. The stage keeps the layout's
limits before the untouched nets, so its last attempt routes the change with no net
held. ``checks/eco/untouched.py`` lists the 238 nets whose wires changed; most moved
by a track near a pin of the change (``_011418_``: 12.04 um of wire before, 11.43 um
after) and the largest grew by 30.6 um (``_011370_``, 94.17 to 124.73 um). This miss is
listed in ``signoff/pending``.

Not tried: holding the nets while routing the comparison groups' nets alone in a second
pass, or a wider choice of groups for the comparisons with buffers on both sides of each
long leg.
