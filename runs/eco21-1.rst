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

==========  =========================================================  ==============================================
Trial       Change                                                     Result
==========  =========================================================  ==============================================
j21-1       each gate on the nearest free spare to its neighbours      routed clean; setup -3.595 ns: base registers
                                                                       drifted 400 um east with the comparisons, and
                                                                       the carry chain crossed four groups
j21-2       adders at their field, base registers at their side        setup -0.833 ns into the grower's
                                                                       ``last_low[0]``: the record pin that the stage
                                                                       took over sat behind an inverter that the
                                                                       grower's comparisons share, so the change
                                                                       altered the grower
j21-3       the pin behind a shared inverter, fed by an inverted       setup +0.351 ns; 186 slew misses: comparison
            field (7 of 24 fields)                                     XORs spread over seven groups, 170 to 290 um
                                                                       legs from the line table's read register, and
                                                                       a 650 um leg from an inverter
j21-4       a buffer of the pool on each leg beyond a reach            36 buffers, some 500 um from their drivers;
                                                                       rejected
j21-5       bases from ``look_base`` beside the join groups (RTL:      9 nets over the slew limit, up to 1.14 ns
            the hit delayed one cycle more), comparisons in three
            groups, buffers only within 40 um of the driver
j21-6..10   selects at ``look_base``, adders with each bit's           no slew miss; 128 untouched nets with other
            propagate, sum and carry in one group, a tied-low          wires with every other net under don't-touch
            multiplexer as buffer, NANDs tied high for inversion       (j21-10), as many without (j21-11h0)
j21-11h2    other nets' wires held as FIXED                            the router stopped: one spare output shut in
                                                                       (DRT-0073)
j21-12..18  held nets within 0.5 um of a shut-in pin or of a           6 to 15 untouched nets changed; one given-back
            violation given back, short nets first; a diode of the     long net broke the antenna rule (met3 side
            pool on each 700 um hit leg                                wall 963 times its gate area, limit 400)
j21-19..21  a shut-in spare set aside and the change planned again     3 untouched nets changed, by up to 1.3 um of
                                                                       wire; one line register at 1.005 ns of slew
j21-22..25  release 2.0's database: only two general groups within     slews up to 2.24 ns between comparison groups
            100 um of the line registers                               180 um apart
j21-26..29  comparisons in two groups (the fifth bit by NOR and        with held wires: 4 to 25 untouched nets changed
            AND-OR-invert); clkbuf_4 and delay cells as buffers;       and a spare XOR at 1.23 ns into its NOR,
            buffer kinds in order of strength                          led round held wires (j21-28); without: clean,
                                                                       238 untouched nets changed (j21-29A)
j21-30      the held attempts first, then, where the held route        held attempts: 49 nets given back, 8 pins over
            leaves a pin over a limit, one attempt with no net held    the limit; last attempt: 0 violations, 0 pins
                                                                       over a limit, setup +0.584, hold +0.092 ns;
                                                                       238 untouched nets changed
j21-31      the layout tool's own commands moved behind                same final DEF as ``make eco-final``
            ``tools/change_options.tcl``                               (SHA-256 f0cc44df)
==========  =========================================================  ==============================================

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

Run eco21-2
-----------

``make eco-final`` in the project tree rebuilt release 2.0 from its sources (final DEF
SHA-256 e7b333df, as release-5), applied the patches, synthesized the patched RTL
(45,247 cells), ran the change stage and wrote the final layout (DEF SHA-256 f0cc44df).
The stage's held attempts ended as in j21-30, and its last attempt routed clean::

   join_eco: 111 release nets change, ...
   join_eco: 0 router violations, 0 unrouted nets, 0 wiring faults, 0 antenna nets
   join_eco: 0 pin checks over a limit, held nets: 0
   checkpoint: join_eco  setup_wns 0.584  setup_tns 0.00  hold_wns 0.092 ...
   untouched-check: FAIL, 238 nets outside the change have other wires
   untouched-check: the miss is listed in signoff/pending as eco_untouched_nets_rerouted

The wires that changed lie on met1 to met4 and their vias, and at the contacts from li1
to met1 (mcon): 3,267 met1, 2,663 met2, 1,019 met3 and 252 met4 segments, and 1,121
contacts, 1,891 via, 699 via2 and 292 via3 cuts differ from release 2.0's. No li1
wire, via4, met5 or supply net changed.

The first sign-off of the change (``signoff run signoff/edc_eco.toml``, 21 minutes)
passed every check but frozen and record. Frozen kept base layers, placement, ports,
pins, pin order, outline and the held layers, and failed the clock tree on exactly the
16 spare flip-flops that the change clocks, which ``[frozen] except`` now names. Record
failed against release 1.2's row of ``runs/signoff.csv`` (setup 0.838 against 0.357,
wire length 4.204 against 4.311 m), which ``--record`` in the release run renews.

The own checks on this layout passed, but for two that the change showed wrong and that
were fixed: the clock check failed ``clocked_spare_flops`` (16 against 0), since it had
no way to know the change's flip-flops, and the spare-path report crashed the timer by
reading a path's slack after reporting it (commit 2be9313).

Cases and bench
---------------

Case ``split_chips`` was run once on release 2.0's RTL with its 2.1 records::

   python3 tb/run_checks.py --rtl <release 2.0 tree> --only "+test=stress +stress_case=split_chips"
   checks: test=stress,stress_case=split_chips: BENCH FAIL record 0 of source 2 differs:
     got 8470b0b7535a5a5b_1000000123804f0a (type 1 scan 0 line 18)
     expected 8470b0b7232a2a2b_1000000123804f0a (type 1 scan 0 line 18)
   bench: stress stopped with 6 errors at 68055 cycles

All six chip records differ, in the range fields alone. Its generator also requires
that release 2.0's rule on 2.0's fields joins the parts otherwise than 2.1's rule: the
neck chip of lines 18 to 37 stays two parts under 2.0 (columns 90 to 91 against 86 to
87) and the two chips three radial indices apart join. ``make eco-cases-check`` compares
every other case's records with release 2.0's and finds differences only in the four
range fields:

==============  =======  =======  ==============================================
Case            Records  Changed  Records whose range fields change
==============  =======  =======  ==============================================
closing         10       4        2-4, 7
cross_cracks    18       2        4-5
hold            6        5        0-3, 5
idle            4        1        0
long_walk       3        0
many_parts      515      0        (window base 1792, a multiple of 256)
predict         7        3        0-1, 5
queue           82       63       0-22, 33-72
rescan          5        2        2-3
saturate        22       15       0, 2, 6, 8-13, 15-20
scans           32       10       0-1, 4, 7, 11, 15-16, 19, 24, 27
short           11       0
split_crack     4        0
strips          13       9        1-2, 4-5, 7-10, 12
waiting         11       4        0, 2, 5, 9
workload        15       7        0-1, 6-8, 12-13
split_chips     12       new      6 chip records
==============  =======  =======  ==============================================

The patch ``eco/bench.patch`` changes the testbench in four places, and removes or
loosens nothing:

* ``design.json``: ``split_chips`` joins the stress run's case list, since the bench is
  held to twelve runs (the stress run grows to about 388,000 of its 600,000 cycles).
* ``tb/edc_tb.sv``: the ID check expects 32'h4544_4321, the value that release 2.1
  specifies.
* ``tb/edc_tb.sv``: ``check_chip_content`` fails ``split_chips`` unless the case has chip
  parts at both open lines and a range field that wraps past a multiple of 256; it
  failed on a case tree without such chips.
* ``tb/bench_pkg.sv``: the counter ``chip_ranges_wrapped`` that the check above reads.

On the patched copy the bench passes 16 of 16 items, with lines at 99.3% and branches at
97.1%, and mutants at 26 of 30 and 18 of 20 (the same six survivors as release 2.0; one
drawn mutant in the change, ``base_last_load`` inverted, was killed by ``test=workload``).
