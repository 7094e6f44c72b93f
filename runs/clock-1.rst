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
