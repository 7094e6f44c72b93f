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
the layout. They were last written from release 4.0's layout of release run release-10.
The figures in the text name the run that they come from.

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
  3.0 and 3.1. The pins' places along their edges and the scan chains come from the
  new placement (the tables below).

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
west   met3   ``pix_tdata[63:0]``  64     y 1102.62 to 1220.26  0.3 x 0.8
west   met3   ``pix_tlast``        1      y 1146.82             0.3 x 0.8
west   met3   ``pix_tready``       1      y 1185.58             0.3 x 0.8
west   met3   ``pix_tvalid``       1      y 1187.62             0.3 x 0.8
west   met3   ``pix_tuser``        1      y 1188.98             0.3 x 0.8
north  met2   ``reg_addr[7:0]``    8      x 1481.89 to 1518.23  0.14 x 0.485
north  met2   ``reg_rdata[31:0]``  32     x 1483.73 to 1524.21  0.14 x 0.485
north  met2   ``reg_wdata[31:0]``  32     x 1486.03 to 1539.85  0.14 x 0.485
north  met2   ``reg_clk``          1      x 1495.23             0.14 x 0.485
north  met2   ``reg_rst_n``        1      x 1496.15             0.14 x 0.485
north  met2   ``reg_we``           1      x 1509.49             0.14 x 0.485
north  met2   ``reg_req``          1      x 1537.55             0.14 x 0.485
north  met2   ``reg_ack``          1      x 1541.23             0.14 x 0.485
east   met3   ``rec_tdata[63:0]``  64     y 951.66 to 1059.10   0.3 x 0.8
east   met3   ``rec_tvalid``       1      y 953.70              0.3 x 0.8
east   met3   ``rec_tready``       1      y 954.38              0.3 x 0.8
east   met3   ``rec_tlast``        1      y 974.78              0.3 x 0.8
south  met2   ``scan_in[15:0]``    16     x 703.57 to 2389.47   0.14 x 0.485
south  met2   ``scan_out[15:0]``   16     x 1048.57 to 1066.51  0.14 x 0.485
south  met2   ``clk``              1      x 1506.73             0.14 x 0.485
south  met2   ``test_mode``        1      x 1519.15             0.14 x 0.485
south  met2   ``rst_n``            1      x 1548.13             0.14 x 0.485
south  met2   ``scan_en``          1      x 2267.11             0.14 x 0.485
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
``clk``      ss_100C_1v60  3.026      3.548      2.871     3.721   3.245
``clk``      tt_025C_1v80  1.727      1.993      1.638     2.089   1.821
``clk``      ff_n40C_1v95  1.175      1.351      1.114     1.416   1.239
``reg_clk``  ss_100C_1v60  1.457      1.636      1.363     1.694   1.586
``reg_clk``  tt_025C_1v80  0.837      0.908      0.782     0.939   0.879
``reg_clk``  ff_n40C_1v95  0.577      0.618      0.540     0.639   0.598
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
``pix_tdata``   setup                   -1.213    -1.209   -0.779    -0.777   -0.614    -0.612
``pix_tdata``   hold                    2.251     2.245    1.380     1.377    0.982     0.979
``pix_tvalid``  setup                   0.277     0.281    -0.017    -0.014   -0.156    -0.154
``pix_tvalid``  hold                    1.608     1.574    1.033     1.015    0.763     0.752
``pix_tlast``   setup                   -1.322    -1.318   -0.888    -0.885   -0.688    -0.686
``pix_tlast``   hold                    2.069     2.063    1.292     1.288    0.931     0.928
``pix_tuser``   setup                   -1.457    -1.453   -0.957    -0.954   -0.733    -0.731
``pix_tuser``   hold                    2.196     2.190    1.352     1.349    0.969     0.966
``pix_tready``  clock to output, late   5.997     5.954    3.260     3.237    2.184     2.159
``pix_tready``  clock to output, early  5.327     5.271    2.944     2.917    1.955     1.946
``rec_tdata``   clock to output, late   5.244     5.151    2.867     2.811    1.918     1.877
``rec_tdata``   clock to output, early  4.300     4.262    2.356     2.336    1.579     1.565
``rec_tvalid``  clock to output, late   5.133     5.073    2.803     2.771    1.872     1.849
``rec_tvalid``  clock to output, early  4.506     4.476    2.442     2.428    1.635     1.624
``rec_tlast``   clock to output, late   4.974     4.910    2.720     2.686    1.822     1.798
``rec_tlast``   clock to output, early  4.438     4.404    2.398     2.383    1.604     1.594
``rec_tready``  setup                   -0.038    -0.034   -0.169    -0.167   -0.216    -0.215
``rec_tready``  hold                    1.944     1.938    1.173     1.171    0.827     0.825
``reg_req``     setup                   -0.605    -0.609   -0.423    -0.427   -0.333    -0.336
``reg_req``     hold                    1.228     1.227    0.731     0.731    0.517     0.517
``reg_we``      setup                   -0.286    -0.265   -0.205    -0.192   -0.173    -0.164
``reg_we``      hold                    0.713     0.690    0.409     0.395    0.301     0.292
``reg_addr``    setup                   -0.274    -0.253   -0.199    -0.186   -0.169    -0.161
``reg_addr``    hold                    1.050     1.030    0.652     0.640    0.467     0.459
``reg_wdata``   setup                   -0.026    -0.005   -0.122    -0.109   -0.127    -0.118
``reg_wdata``   hold                    1.285     1.278    0.762     0.758    0.537     0.534
``reg_ack``     clock to output, late   3.254     3.220    1.754     1.733    1.167     1.153
``reg_ack``     clock to output, early  2.855     2.820    1.565     1.545    1.054     1.040
``reg_rdata``   clock to output, late   4.460     4.405    2.356     2.325    1.526     1.504
``reg_rdata``   clock to output, early  2.899     2.867    1.543     1.525    1.024     1.012
==============  ======================  ========  =======  ========  =======  ========  =======

.. End of the generated table

The model holds the derates of the block in its setup and hold checks, but not
in its clock-to-output and clock tree arcs. Time it with the same 5% cell derate
(0.95 early, 1.05 late) as the other cells of the chip, as the table above was
timed, and those arcs match flat timing. The largest difference in favour of the
model in release run release-10 was 88.2 ps, on the early clock-to-output of
``rec_tdata[11]`` at ss, so keep that much hold margin at the flip-flops that
capture the block's outputs.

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
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``      831
3      ``scan_in[3]``   ``scan_out[3]``   ``clk``      830
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``      830
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``      830
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``      830
7      ``scan_in[7]``   ``scan_out[7]``   ``clk``      831
8      ``scan_in[8]``   ``scan_out[8]``   ``clk``      830
9      ``scan_in[9]``   ``scan_out[9]``   ``clk``      830
10     ``scan_in[10]``  ``scan_out[10]``  ``clk``      830
11     ``scan_in[11]``  ``scan_out[11]``  ``clk``      830
12     ``scan_in[12]``  ``scan_out[12]``  ``clk``      831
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