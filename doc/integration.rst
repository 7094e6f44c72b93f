Integration notes
=================

``edc_top`` is a hard block of about 2953 x 1890 um with its signal pins on met2
and met3 and its supply on met5 straps. The chip needs two instances, one per
edge camera.

Pins and edges
--------------

=======================  ===========  ====================================
Interface                Edge         Placement
=======================  ===========  ====================================
Pixel input ``pix_*``    west         at the street between rows 2 and 3
Records ``rec_*``        east         at the street between rows 2 and 3
Register port ``reg_*``  north        above SRAM columns 3 and 4
Clocks, resets, scan     south        ``clk`` at the gap between columns
                                      2 and 3
=======================  ===========  ====================================

Place the camera interface next to the west edge, since the pixel inputs have
3.8 ns of the 9.52 ns period outside the block. The record outputs have 4.8 ns,
which allows a route across the die to the host DMA. The register port runs at
25 MHz with 18 ns each way.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other, and each has its own
reset. Hold each reset low for at least 320 ns. The budgets of the pixel and
record ports count from the mean clock arrival at the block's registers, so
balance the chip's clock to that mean and not to the ``clk`` pin.

After ``rst_n`` the block reloads its committed settings by itself. A line that
arrives before the reload lands runs on the reset values, so wait until
``STATUS.COMMIT_PENDING`` is clear before you send pixels.

Test
----

In scan shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
25 MHz. Chains 0 to 14 are on ``clk`` and chain 15 on ``reg_clk``, and the
flow writes their order into ``build/flow/scan_chains.tsv``. Timing repair may
put inverting buffers on scan links, so a chain can invert its data. No shift
simulation of the laid-out netlist has run yet to give each chain's polarity.

Power
-----

The block's supply enters on the met5 straps at its west and east edges. The
specification's IR limit of 3% per rail is the block's share of the chip's
drop, so plan the chip grid's drop on top of it.
