Chimborazo-EDC integration notes
================================

``edc_top`` is a hard block in sky130hd with 15 SRAM macros, clocked by ``clk``
at 9.52 ns and ``reg_clk`` at 40 ns. The chip takes two instances, one for each
edge camera. The block's signal pins are on met2 and met3 at its edges, its
supply pins are met5 straps that run from the west edge to the east edge, and it
routes its own signals on met1 to met4 only. What the ports carry and the
register map are given in :doc:`interface`.

The tables of the outline, pins, clocks, port timing, supply straps and scan
chains are written into this page by ``make handoff-doc``
(``flow/integration_tables.py``) from the hand-off views, so that they follow
the layout. They were last written from release 5.0's layout of release run release-11.
The figures in the text name the run that they come from.

Release 5.0
-----------

Release 5.0 is laid out anew from synthesis, with release 4.0's function and one mend
in the RTL, so every hand-off view is new and comes from ``build/flow/handoff``
(``make handoff``). For the chip it changes this:

* The ID register reads ``32'h4544_4350`` (all-layer release 5, no change in metal).
* A line of the wrong length that follows a scan's last good line at once no longer
  drops that good line's edge. Release 4.0 and every earlier release lost the good
  line in the predictor and the notch detector wherever the short line ended within
  seven cycles of it (1 to 3 beats at four lanes, 1 beat at two lanes), so a notch
  run that the good line ended was never reported. On every other case of the
  testbench, the records are as in release 4.0.
* Every functional output leaves the block through a buf_4, where the port buffering
  of release 4.0 put in buf_1. On the first layout of release 5.0, buf_4 took the
  timing model's early clock-to-output at ``pix_tready`` from 101.3 to 71.4 ps later
  than flat timing at ss. The largest such difference of release 5.0 is 86.0 ps (see
  "Clocks and timing" below).
* The outline, the supply straps and each pin's edge and layer are those of release
  4.0. The pins' places along their edges and the scan chains come from the new
  placement (the tables below).

Release 4.0
-----------

Release 4.0 is laid out anew from synthesis, with release 3.1's function and one mend
in the RTL, so every hand-off view is new and comes from ``build/flow/handoff``
(``make handoff``). For the chip it changes this:

* The ID register reads ``32'h4544_4340`` (all-layer release 4, no change in metal).
* The region grower's search after a skipped push reads the lines above and below
  one word past each end of a line's window, so a region whose tail touches it only
  beside column 0 of a line with a higher base is reported whole. Release 3.1 sent
  such a region as two chip records, or dropped its weak tail. On every case of the
  testbench, every other record is as in release 3.1. A search line that starts at
  word 0 takes one cycle more, so a strip that only just meets its deadline can be
  cut where release 3.1 finished it.
* The outline, the supply straps and each pin's edge and layer are those of release
  3.0 and 3.1. The pins' places along their edges and the scan chains came from its
  placement.

Release 3.1
-----------

Release 3.1 is a change in metal on release 3.0's layout. Every cell, tap and fill
cell, the outline, the supply straps, the pins and the scan chains are those of
release 3.0, and the masks below mcon and those of via4 and met5 are reused (the
sign-off's frozen check). For the chip it changes this:

* The ID register reads ``32'h4544_4331`` (change 1 in metal on all-layer release 3).
* A chip region that reaches radial index 2047 and overflows the region grower's
  stack is reported whole, where release 3.0 cut its strip at the deadline and sent a
  saturated strip record, or reported the region in parts. Every other record is as
  in release 3.0.
* The pin, outline, strap and scan tables of release 3.1 are those of release 3.0,
  since the change moves no pin and joins no chain. The GDS, the netlists, the SPEF
  and the Liberty models are new. The chip's routes to the block and its base layers
  do not change.

Release 3.0
-----------

Release 3.0 is laid out anew from synthesis, with release 2.1's function and two
mends in the RTL, so every hand-off view is new and comes from
``build/flow/handoff`` (``make handoff``). For the chip it changes this:

* The ID register reads ``32'h4544_4330`` (all-layer release 3, no change in
  metal).
* The strip processor takes the neighbours on the lines above and below at the
  same radial index, whatever the lines' window bases, so regions and walks that
  cross a change of base inside a strip are reported whole. Records differ from
  release 2.1's wherever a base moves under a chip or a crack.
* A lost record made with no scan in progress carries the number of the next scan,
  and a wrong-length line right after reset no longer keeps later strips from
  closing early and a commit after them pending.
* The outline is 3093.04 x 2200.48 um, 48.96 um taller than release 2.1's, and the
  supply straps, the pins' places along their edges and the scan chains are new.
  Each pin keeps its edge and layer.

Release 2.1
-----------

Release 2.1 is a change in metal on release 2.0's layout. Every cell, tap and fill
cell, the outline, the supply straps, the pins and the abstract LEF are those of
release 2.0, and the masks below mcon and those of via4 and met5 are reused (the
sign-off's frozen check, run release-6). For the chip it changes this:

* The ID register reads ``32'h4544_4321`` (change 1 in metal on all-layer release 2).
* The four range fields of a chip record (1.31:0) carry the low eight bits of radial
  indices instead of columns, and the host joins chip parts across a strip boundary
  by the rule in "Chips across strips" (:doc:`interface`). Every other field of
  every record is as in release 2.0.
* The GDS, the netlists, the SPEF and the Liberty models are new and come from
  ``build/eco/flow/handoff`` (``make eco-handoff``). The chip's routes to the block
  and its base layers do not change.

Release 2.0's pin, outline, strap and scan tables held for 2.1 as well, since its
change moved no pin and joined no chain.

Release 2.0
-----------

Release 2.0 is laid out anew from synthesis, with release 1.2's function in the
RTL, so every hand-off view is new and comes from ``build/flow/handoff``
(``make handoff``). For the chip it changes this:

* The records and registers are those of release 1.2. The ID register reads
  ``32'h4544_4320``: bits 7:4 give the all-layer release (2) and bits 3:0 the
  change in metal on it (0). Host software that tells release 1.2's crack fields
  from release 1.1's by the ID reads bits 7:4 as well.
* The outline (3093.04 x 2151.52 um), the supply straps and each pin's edge and
  layer are those of release 1.2. The pins stand at new places along their
  edges, which the placement chose, so the chip's routes to the block change.
* The scan chains are balanced again after synthesis, 15 chains of ``clk`` and
  one of ``reg_clk``.
* The layout holds 62 groups of spare cells (1,880 cells, 1.89% of the standard
  cells, run r20-9) and eight tie cells that set the revision field, so that a
  later fix can be made in the metal layers alone.

A change in metal keeps every cell, tap and fill cell and alters only mcon,
met1 to met4 and their vias, so the block's outline, pins, abstract LEF and
the chip's base layers stay. Its gates come from the spare groups within reach
of the registers that it changes (``make check-spares`` lists them), its inputs
are cut free from their tie nets, and it sets the revision's bits 3:0 by moving
the revision tie cells' wires. The chip then takes a new GDS, netlists, SPEF and
Liberty models of the block. :doc:`plan` ("Spare cells and the revision field")
gives the pool, and "Release 2.1" the first such change.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/flow/handoff``, reads each one back into OpenROAD, OpenSTA, KLayout or
Yosys, and stops on an error or a warning that it does not expect. It then
times a one-instance wrapper of the block at every corner, once with the timing
model and once flat from the netlist and SPEF, and fails where the model reads
a port more than 100 ps more kindly than flat timing. ``make
handoff-selftest`` damages the abstract, the GDS, a netlist and a mode's
constraints, and sees each read-back fail.

==========================  ======================================================
File                        Contents
==========================  ======================================================
``edc_top.lef``             abstract: size, pins, supply pins, obstructions
``edc.gds``                 layout with the kit's cell and SRAM layouts merged
``edc_top_CORNER.lib``      timing model of the functional mode at each corner,
                            with the clock tree delays of ``clk`` and ``reg_clk``
``edc_CORNER.spef``         parasitics of the routed block at each corner
``edc.v``                   routed netlist without supply pins
``edc_power.v``             routed netlist with supply pins, without fill and tap
                            cells
``edc_func.sdc``            constraints of the functional mode
``edc_shift.sdc``           constraints of the scan shift mode
==========================  ======================================================

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95.

Each model is written in a session that loads its corner alone, from the
functional constraints without their port drivers, so that no arc carries a
driver that the block would have chosen. The SPEF is extracted with the kit's
maximum, nominal and minimum rules. The constraints source no script. Each
port budget is a number, counted from a register that the file names, whose
clock arrival lies within a few picoseconds of the mean of all registers at
every corner, and a comment gives those means.

In the GDS, every pin shape is on the metal's pin datatype (16) and on its
drawing datatype (20), with its name on the label datatype (5), so that the
chip's wires meet drawn metal at each pin.

Outline and pins
----------------

.. Generated by make handoff-doc from the hand-off views: outline

==========================================  ================================
Figure                                      Value
==========================================  ================================
Size                                        3093.04 x 2200.48 um (6.806 mm2)
Cell rows inside the west and east edges    20.24 and 20.24 um
Cell rows inside the south and north edges  5.44 and 5.44 um
Signal pins                                 248
==========================================  ================================

.. End of the generated table

The pins stand on these edges. Positions are the pin centres along the edge,
from the south-west corner of the block in orientation R0.

.. Generated by make handoff-doc from the hand-off views: pins

=====  =====  ===================  =====  ====================  ==================
Edge   Layer  Pins                 Count  Centres (um)          Width x depth (um)
=====  =====  ===================  =====  ====================  ==================
west   met3   ``pix_tdata[63:0]``  64     y 1161.10 to 1244.74  0.3 x 0.8
west   met3   ``pix_tuser``        1      y 1182.18             0.3 x 0.8
west   met3   ``pix_tvalid``       1      y 1204.62             0.3 x 0.8
west   met3   ``pix_tready``       1      y 1207.34             0.3 x 0.8
west   met3   ``pix_tlast``        1      y 1208.02             0.3 x 0.8
north  met2   ``reg_addr[7:0]``    8      x 1481.89 to 1540.31  0.14 x 0.485
north  met2   ``reg_rdata[31:0]``  32     x 1483.73 to 1515.93  0.14 x 0.485
north  met2   ``reg_wdata[31:0]``  32     x 1489.25 to 1539.85  0.14 x 0.485
north  met2   ``reg_clk``          1      x 1495.23             0.14 x 0.485
north  met2   ``reg_we``           1      x 1514.55             0.14 x 0.485
north  met2   ``reg_req``          1      x 1526.51             0.14 x 0.485
north  met2   ``reg_ack``          1      x 1534.33             0.14 x 0.485
north  met2   ``reg_rst_n``        1      x 1536.17             0.14 x 0.485
east   met3   ``rec_tdata[63:0]``  64     y 951.66 to 1056.38   0.3 x 0.8
east   met3   ``rec_tready``       1      y 955.06              0.3 x 0.8
east   met3   ``rec_tvalid``       1      y 971.38              0.3 x 0.8
east   met3   ``rec_tlast``        1      y 983.62              0.3 x 0.8
south  met2   ``scan_in[15:0]``    16     x 703.57 to 2389.47   0.14 x 0.485
south  met2   ``scan_out[15:0]``   16     x 968.99 to 984.63    0.14 x 0.485
south  met2   ``clk``              1      x 1506.73             0.14 x 0.485
south  met2   ``rst_n``            1      x 1524.21             0.14 x 0.485
south  met2   ``test_mode``        1      x 1532.95             0.14 x 0.485
south  met2   ``scan_en``          1      x 2340.71             0.14 x 0.485
=====  =====  ===================  =====  ====================  ==================

.. End of the generated table

Placement
---------

Place each instance with its west edge toward its camera interface, since the
pixel inputs have 3.8 ns after the mean clock arrival outside the block. The
record outputs have 4.8 ns, which allows a route across the die to the host
DMA, and the register port has 18 ns each way at 25 MHz.

The block may be placed in four orientations, each of which keeps the met3 pins
on its west and east sides and the met2 pins on its south and north sides:

=============  ==========================  ==========================
Orientation    Pixel pins (west in R0)     Register port (north in R0)
=============  ==========================  ==========================
R0             west                        north
MX             west                        south
MY             east                        north
R180           east                        south
=============  ==========================  ==========================

Use R0 or MX for an instance whose camera interface lies to its west, and MY or
R180 for one whose interface lies to its east. Never turn the block by 90
degrees, because its met3 pins would then enter across their preferred
direction and its met5 straps would run north to south.

Keep-outs
^^^^^^^^^

The abstract blocks li1 to met4 over the whole block, less a window of the
layer's wide-metal spacing round each pin, and met5 between the straps. Route
nothing of the chip over the block, and join the met5 straps only at the west
and east edges. Keep the cells of the chip out of a 10 um halo round the block,
because the pixel and record pins take every met3 track over their span and the
router needs room to fan them out. The cell rows of the block stand inside its
outline by the margins in the outline table.

Clocks and timing
-----------------

The clock trees of the block start at the ``clk`` and ``reg_clk`` pins. The
table gives their insertion delay at each corner from the ideal edge at the
pin: the model's clock tree arcs at zero input slew, and flat timing of the
routed block with its 5% derates, as the earliest and latest sink (SRAM clock
pins and clock gates included) and the mean over the registers.

.. Generated by make handoff-doc from the hand-off views: clocks

===========  ============  =========  =========  ========  ======  =============
Clock        Corner        Model min  Model max  Earliest  Latest  Register mean
===========  ============  =========  =========  ========  ======  =============
``clk``      ss_100C_1v60  2.990      3.486      2.783     3.597   3.132
``clk``      tt_025C_1v80  1.669      1.956      1.548     2.014   1.750
``clk``      ff_n40C_1v95  1.122      1.302      1.041     1.340   1.181
``reg_clk``  ss_100C_1v60  1.344      1.661      1.260     1.725   1.598
``reg_clk``  tt_025C_1v80  0.776      0.921      0.726     0.954   0.886
``reg_clk``  ff_n40C_1v95  0.542      0.622      0.508     0.645   0.600
===========  ============  =========  =========  ========  ======  =============

.. End of the generated table

The port budgets count from the mean register arrival, not from the clock pin.
Balance the chip clock so that the flip-flops that drive and sample the ports
of the block are clocked at its register mean. The clock pin of the block then
gets that much less insertion delay than those flip-flops. Where a tree builder
balances the block by the model's clock tree arcs instead, check its result
against the register mean, which lies between the arcs' minimum and maximum.

The next table gives, at each port, what the block asks of the chip: setup and
hold at the inputs, and the late and early clock-to-output at the outputs, all
from the ideal edge at the clock pin, with a 20 fF load on each output and no
driver on the inputs. Each bus shows its worst bit. The figures of the model
stand beside those of flat timing of the block.

.. Generated by make handoff-doc from the hand-off views: ports

==============  ======================  ========  =======  ========  =======  ========  =======
Port            Figure                  ss model  ss flat  tt model  tt flat  ff model  ff flat
==============  ======================  ========  =======  ========  =======  ========  =======
``pix_tdata``   setup                   -0.312    -0.256   -0.397    -0.361   -0.353    -0.329
``pix_tdata``   hold                    1.661     1.598    1.059     1.019    0.734     0.707
``pix_tvalid``  setup                   1.095     1.148    0.362     0.396    0.161     0.184
``pix_tvalid``  hold                    1.304     1.242    0.824     0.769    0.602     0.575
``pix_tlast``   setup                   -0.524    -0.467   -0.500    -0.464   -0.416    -0.392
``pix_tlast``   hold                    1.420     1.356    0.938     0.897    0.662     0.635
``pix_tuser``   setup                   -0.517    -0.460   -0.499    -0.463   -0.415    -0.391
``pix_tuser``   hold                    1.432     1.367    0.944     0.904    0.666     0.639
``pix_tready``  clock to output, late   4.736     4.650    2.587     2.536    1.720     1.687
``pix_tready``  clock to output, early  4.269     4.198    2.337     2.293    1.551     1.520
``rec_tdata``   clock to output, late   4.596     4.513    2.525     2.477    1.678     1.646
``rec_tdata``   clock to output, early  4.029     3.963    2.217     2.173    1.477     1.448
``rec_tvalid``  clock to output, late   4.683     4.604    2.557     2.509    1.702     1.668
``rec_tvalid``  clock to output, early  4.160     4.088    2.284     2.240    1.516     1.485
``rec_tlast``   clock to output, late   4.702     4.617    2.568     2.517    1.708     1.673
``rec_tlast``   clock to output, early  4.190     4.104    2.299     2.248    1.525     1.490
``rec_tready``  setup                   0.397     0.454    -0.013    0.024    -0.093    -0.068
``rec_tready``  hold                    1.736     1.674    1.058     1.017    0.743     0.715
``reg_req``     setup                   -0.176    -0.159   -0.215    -0.204   -0.199    -0.192
``reg_req``     hold                    0.732     0.712    0.453     0.441    0.349     0.341
``reg_we``      setup                   -0.276    -0.260   -0.202    -0.192   -0.174    -0.167
``reg_we``      hold                    0.703     0.685    0.407     0.395    0.303     0.295
``reg_addr``    setup                   -0.267    -0.252   -0.198    -0.188   -0.172    -0.165
``reg_addr``    hold                    0.747     0.728    0.431     0.420    0.319     0.311
``reg_wdata``   setup                   -0.234    -0.219   -0.184    -0.174   -0.163    -0.157
``reg_wdata``   hold                    1.286     1.278    0.761     0.757    0.538     0.535
``reg_ack``     clock to output, late   3.103     3.079    1.679     1.665    1.120     1.110
``reg_ack``     clock to output, early  2.616     2.594    1.425     1.412    0.957     0.948
``reg_rdata``   clock to output, late   4.253     4.215    2.228     2.208    1.439     1.425
``reg_rdata``   clock to output, early  2.950     2.928    1.571     1.558    1.042     1.031
==============  ======================  ========  =======  ========  =======  ========  =======

.. End of the generated table

The model holds the derates of the block in its setup and hold checks, but not
in its clock-to-output and clock tree arcs. Time it with the same 5% cell derate
(0.95 early, 1.05 late) as the other cells of the chip, as the table above was
timed, and those arcs come close to flat timing. The largest difference in favour of
the model in release run release-11 was 86.0 ps, on the early clock-to-output of
``rec_tlast`` at ss, so keep that much hold margin at the flip-flops that capture the
block's outputs.

The large hold figures at the inputs follow from the insertion delay, which
delays the capture edge inside the block. They are met once the launching
flip-flops of the chip are clocked at the register mean, because the budgets
allow a chip path of 0 ns there. The models cover the functional mode, in which
``scan_en`` and ``test_mode`` are held at 0 and have no arcs. For shift timing,
read ``edc.v`` with the SPEF and ``edc_shift.sdc``.

Resets
------

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and released
through a synchronizer of its own clock. Hold each reset low for at least
320 ns, which is 8 cycles of ``reg_clk`` and 34 of ``clk``, with both clocks
running. The resets may be asserted in either order and either one alone, and
the other domain keeps working.

At power-up, assert both and release them in any order. After ``rst_n`` the
core reloads its committed settings from the register side by itself, and
``pix_tready`` stays low until they are in place (about 15 ``clk`` cycles, or
for as long as ``reg_rst_n`` is held), so the camera interface only has to
follow ``pix_tready``. The register map and the commit of settings are in
:doc:`interface`, section "Registers".

Power
-----

The block has one supply, ``VPWR`` and ``VGND``, whose pins are its met5 straps:

.. Generated by make handoff-doc from the hand-off views: supply

========  =====  ======  ==========  ==========  ==================
Net       Layer  Straps  Width (um)  Pitch (um)  Centres (um)
========  =====  ======  ==========  ==========  ==================
``VPWR``  met5   40      3.2         54.4        y 46.24 to 2167.84
``VGND``  met5   41      3.2         54.4        y 19.04 to 2195.04
========  =====  ======  ==========  ==========  ==================

.. End of the generated table

Join every strap at both its ends, at the west and the east edge, because the
block is fed from nowhere else. Either continue the met5 straps of the chip
grid, net for net, through the strap ends, with their pitch and offset matched
to those of the block, or run a ``VPWR`` and a ``VGND`` bar on met4 beside each
edge and bring a met5 stub from each strap end over both bars, with via4 only to
the bar of its own net. In MX and R180 the straps lie mirrored about the block's
horizontal centre line.

The static IR limit of 3% holds at every corner, so at the slow corner's 1.60 V
it is 48 mV on each rail. The drops of the block and of the chip grid add, and
the block keeps 16 mV of it. Sign-off feeds each met5 strap only at its west
and east ends (``signoff/power_sources.toml``), as the chip will, and found a
worst drop of 11.4 mV on ``VGND`` and 10.9 mV on ``VPWR`` (0.63% and 0.60% of
1.8 V at the typical corner, run release-2), within the block's 16 mV.

This leaves 32 mV for the chip grid up to the edges of the block on each rail.
The figures are estimates, because the SRAMs' power is the 10 mW (6 mW for the
record queue) that the specification gives, not a view of their own.

Test
----

In scan shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
25 MHz. ``test_mode`` also lets ``rst_n`` and ``reg_rst_n`` drive the
flip-flops directly, so hold both high while you shift. The chains never mix the
clocks, and the flow records each chain's order in
``build/flow/scan_chains.tsv``:

.. Generated by make handoff-doc from the hand-off views: scan

=====  ===============  ================  ===========  ==========
Chain  Input            Output            Clock        Flip-flops
=====  ===============  ================  ===========  ==========
0      ``scan_in[0]``   ``scan_out[0]``   ``clk``      830
1      ``scan_in[1]``   ``scan_out[1]``   ``clk``      830
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``      830
3      ``scan_in[3]``   ``scan_out[3]``   ``clk``      831
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``      830
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``      830
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``      830
7      ``scan_in[7]``   ``scan_out[7]``   ``clk``      830
8      ``scan_in[8]``   ``scan_out[8]``   ``clk``      830
9      ``scan_in[9]``   ``scan_out[9]``   ``clk``      830
10     ``scan_in[10]``  ``scan_out[10]``  ``clk``      830
11     ``scan_in[11]``  ``scan_out[11]``  ``clk``      831
12     ``scan_in[12]``  ``scan_out[12]``  ``clk``      830
13     ``scan_in[13]``  ``scan_out[13]``  ``clk``      830
14     ``scan_in[14]``  ``scan_out[14]``  ``clk``      830
15     ``scan_in[15]``  ``scan_out[15]``  ``reg_clk``  704
=====  ===============  ================  ===========  ==========

.. End of the generated table

The scan ports have 20 ns of the 40 ns shift period outside the block, counted
from the mean register arrival (``edc_shift.sdc``). The scan shift check of
run release-2 (``make check-scan``) shifted a pattern through every chain of the
routed netlist and got it out uninverted and in chain order.

Estimates
---------

The SRAM macros have a typical timing view only, which the constraints of the
block derate by 10% at every corner. The setup and hold slack inside the block
at ss and ff therefore rests on estimates where a path starts or ends at an
SRAM. The port figures above do not, because every port meets a flip-flop at the
edge (:doc:`interface`, section "Ports"). The IR figures and the power behind
them are estimates, as the section on power says.