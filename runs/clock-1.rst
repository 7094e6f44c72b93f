clock-1: insertion delay of clk
===============================

Release-1 met every clock figure but insertion: the latest sink of ``clk``
arrived at 4.744 ns on sign-off's extraction at ss_100C_1v60 with OCV derates,
against the specification's 4.5 ns, with a skew over all sinks of 0.490 ns.
These trials looked for the cause and changed the tree at it.

What was read
-------------

The late clock path to the latest register (``u_strip_store.u_b0.rdata1[29]``)
on release-1's routed database with the flow's slow extraction, as
``report_checks -format full_clock_expanded`` gives it, in ns:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Cells
     - Delay
   * - clock port to the root buffer's output: the port's ``clkbuf_16``, four
       ``clkinv_16`` the tree builder put along the 1.1 mm wire, the root
       ``clkbuf_16`` at the centre of the sinks
     - 6
     - 1.14
   * - root to the strip store's read gate, two ``clkinv_16``
     - 2
     - 0.55
   * - the read gate (``sdlclkp_4``)
     - 1
     - 0.52
   * - the gate's subtree, over sinks that spread across 1.7 x 2.1 mm
     - 5
     - 1.91

Two causes stood out. The wire from the port to the root is short in delay
(a few picoseconds of RC at met3 and met4), yet the tree builder buffered it
as a tree of its own, one cell every 300 to 400 um, 0.17 ns each; and the
port and root buffers, each two inverting stages, took 0.3 to 0.4 ns on the
trunk's slow edges. The gate subtrees were the other candidate: the strip
store's and line store's read gates each clock sinks across most of the die
from one place.

Trials
------

Each trial ran the clock-tree stage alone on release-1's placed database
(``5_place.odb`` of c6c39ce), with the stage script of its row, and read the
stage's own clock report: late arrival at the slow corner with OCV derates on
placement estimates, over all 11,831 sinks of ``clk``, the 30 SRAM clock pins
included. Trials clk-0 to clk-6 ran on 4 or 6 threads in scratch folders;
their scripts were the committed ``flow/cts.tcl`` with the edits named.
"Registers" is the range of register arrivals, "skew" is over all sinks after
the SRAM pins are balanced, "slew" is the worst clock-pin slew at the slow
corner, and setup is the stage's checkpoint.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Insertion
     - Mean
     - Registers
     - Skew
     - Stages
     - Slew
     - Setup
   * - clk-0
     - none (release-1's stage)
     - 4.312
     - 4.239
     - 4.136..4.312
     - 0.177
     - 13..19
     - 0.127
     - 0.955
   * - clk-1
     - gates cloned, 600 um tiles (31 gates more)
     - 4.324
     - 4.135
     - 3.842..4.324
     - 0.482
     - 12..18
     - 0.153
     - 1.051
   * - clk-2
     - direct trunk: the port's buffer drives the root buffers
     - 3.979
     - 3.902
     - 3.802..3.979
     - 0.179
     - 9..15
     - 0.127
     - 0.955
   * - clk-3
     - clk-2 and clk-1
     - 3.952
     - 3.762
     - 3.471..3.952
     - 0.481
     - 9..15
     - 0.153
     - 1.048
   * - clk-4
     - clk-3, tree skew bound 0.25 ns (from 0.5)
     - 4.216
     - 4.068
     - 3.875..4.216
     - 0.341
     - 12..18
     - 0.146
     - 1.099
   * - clk-5
     - clk-3, leaf slew aim 0.15 ns (from 0.115)
     - 4.034
     - 3.862
     - 3.696..4.034
     - 0.338
     - 9..14
     - 0.184
     - 1.120
   * - clk-6
     - clk-3 with both
     - 4.004
     - 3.911
     - 3.736..4.004
     - 0.268
     - 10..17
     - 0.150
     - 0.932
   * - clk-7
     - clk-3, a lone SRAM pin's leaf buffer moved beside it (8 threads)
     - 3.952
     - 3.762
     - 3.471..3.952
     - 0.481
     - 9..15
     - 0.119
     - 1.048
   * - clk-8
     - clk-2, the port's buffer and the root buffers made ``clkinv_16``
     - 3.686
     - 3.608
     - 3.509..3.686
     - 0.179
     - 9..15
     - 0.127
     - 0.937

Reading
-------

* The direct trunk (clk-2) took 0.33 ns off every sink and four stages off the
  deepest path; the inverter ends (clk-8) took 0.29 ns more. Together they
  remove 0.63 ns at the tree stage, where release-1 had 0.244 ns to find
  (4.744 against 4.5 after extraction).
* Clones of the gates (clk-1, clk-3) lowered the mean by 0.10 to 0.14 ns but
  not the latest register, and the tree builder balanced the shorter gated
  branches so coarsely that the registers spread over 0.48 ns instead of 0.18.
  Sign-off's extraction added 0.31 ns of skew to release-1's tree, so that
  spread would come near the 0.7 ns limit. Cloning stays in the flow
  (``flow/clock_edits.tcl``) behind ``cts_gate_tile``, which is 0.
* A tighter skew bound (clk-4) made the tree deeper; a looser leaf slew aim
  (clk-5) broke the slew aim at the leaves; both together (clk-6) gained
  nothing over clk-3. The settings stay at 0.5 and 0.115 ns.
* The leaf-buffer move (clk-7) served only the clones' late SRAM pins. It
  stays in the stage for placements that need it and moved nothing in clk-8.

The committed stage is clk-8: direct trunk, inverter ends, no clones.

Result on the routed layout
---------------------------

Run final-4 (:doc:`route-4`) built clk-8's tree on the same placement. Its
latest register on sign-off's extraction (run signoff-4, ``make check-clock``)
arrives at 4.144 ns against release-1's 4.744 ns, with the SRAM pins from
3.643 to 4.038 ns, the registers from 3.698 to 4.144 ns and a skew over all
sinks of 0.502 ns (release-1 0.490). On the flow's own extraction the path to
the latest register now runs port to root output in 0.56 ns (three cells)
against 1.14 ns (six cells).

Slew inside the tree
--------------------

Sign-off of final-4 (run signoff-4) failed electrical on four clock pins: the
inputs of ``clkbuf_leaf_0__000964_`` to ``clkbuf_leaf_3__000964_`` read 1.006 to
1.018 ns of slew at ss_100C_1v60 in both modes, against the 1 ns limit. These
trials looked for the cause on final-4's placed database (``5_place.odb`` of
c19def4), each running the clock-tree stage alone on 8 threads in a scratch
folder.

What was read: the root buffer of the record output's gated clock,
``clkbuf_0__000964_`` (``clkbuf_16`` at 2799, 955 um), drove all 19 leaf
buffers of that gate over a net span of 2,586 um: two of them at (1312..1351,
465) um, 1.5 mm south-west, with the 8 registers that the placer put beside
their data, two at (2632..2643, 488) um and 15 round (3030..3268, 955..1096)
um. The tree builder bounds the slew at the sinks (0.115 ns) but made no
inner level for this net. On placement estimates its far loads read 0.838 ns,
on the flow's extraction of the routed layout 0.968 ns and on sign-off's
1.018 ns; no other load of a tree net read over 0.54 ns on placement
estimates (the trunk's ``clkbuf_7_*__f_clk_root*`` inputs, 0.53 ns).

The clock-tree stage now reports the worst slew at any load of a net that a
clock buffer or inverter drives ("branches" in ``clock_tree.tsv``) and fails
over ``cts_branch_slew``, 0.6 ns on placement estimates. On final-4's own
``6_cts.odb`` that report read ``branch slew 0.838 ns at
clkbuf_leaf_0__000964_/A`` and returned it as a miss, which would have
stopped the stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Insertion
     - Registers
     - Skew
     - Branch slew
     - Setup
   * - clk-8
     - none (final-4's stage)
     - 3.686
     - 3.509..3.686
     - 0.179
     - 0.838
     - 0.937
   * - clk-9
     - three repeaters on the root net, far groups first, each halfway
       between the driver and its group
     - stopped
     - 3.064..3.686 (before balancing)
     - 0.704 (before balancing)
     - 0.532
     - \-
   * - clk-10
     - the record output's gate cloned for each group of sinks 500 um apart
       (one clone, 8 sinks), before the tree
     - 3.582
     - 3.170..3.560
     - 0.412
     - 0.489
     - 1.111
   * - clk-11
     - clk-9, and delay cells ahead of each load of the net until its sinks'
       mean arrival is back within half a cell's delay
     - 3.686
     - 3.509..3.686
     - 0.179
     - 0.532
     - 0.975

Figures are the stage's own at its end, at the slow corner with OCV derates
on placement estimates; clk-9's are the report after the repeaters, since its
stage stopped on a second repeater ahead of a kept one (RSZ-3017).

* The repeaters (clk-9) took the net's far loads from 0.838 to 0.345 ns, but
  the sharper edges made the sinks below them earlier, the one register left
  on the root buffer by 0.56 ns, so that the registers spread over 0.62 ns
  instead of 0.18: the tree builder had balanced that subtree with its slow
  edges in it.
* The clone (clk-10) let the tree builder start the far group's tree beside
  it, and the branch slew fell to 0.489 ns; but one more sink changed the whole
  tree, and the registers spread over 0.39 ns. On final-4 sign-off's
  extraction added 0.32 ns to the stage's skew, which would put clk-10 over
  the 0.7 ns limit. Cloning stays in ``flow/clock_edits.tcl`` behind
  ``cts_gate_gap``, which is 0.
* clk-11 keeps the tree builder's balance: delay cells (``clkbuf_2``, 0.206
  ns each here) went ahead of the register left on the root buffer (three)
  and ahead of one repeater (one), and every figure of the tree but the
  branch slew equals clk-8's.

The committed stage is clk-11.
