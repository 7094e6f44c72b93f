place-1 to place-3: first floorplan and placement
=================================================

The first floorplan of the full design (place-1) stopped at pin placement:

.. code-block:: text

   [WARNING PPL-0110] Constraint has 68 pins, but only 26 available slots.
   [ERROR PPL-0111] 2 constraint(s) does not have available slots for the pins.

With 0.53 mm2 of scan-inserted cells, the die sized for 55% starting
utilization left a street of only 45.76 um, and the 68 pixel pins (and 67
record pins) at every second met3 track need 92 um. The street is where these
pins must enter, so the floorplan now starts from the least street that holds
them on every met3 track with 5 um clear at each side, and widens it by whole
6.9 um steps if the rows need more area.

place-2 placed with a street of 59.56 um and met the 10% checkpoint margin
(WNS +1.289 ns), but the floorplan check measured 52.2% starting utilization
against 55%, and found every pixel pin off its edge. The second finding was a
fault of the check: it took the widest gap between macro rows as the street,
and with equal gaps it took a back channel. It now takes the gap between strip
B bank 0 and strip A bank 0 by name.

place-3 narrows both back channels from 59.56 to 45.76 um. They carry only the
data edge of rows R1 and R4, whose pins spread along the 683 um edge, so their
height is set by the cells that they hold, not by pins. The street then widens
to 66.46 um to keep the rows' area.

=============================  ==========  ==========  ==========
Figure                         place-2     place-3     Target
=============================  ==========  ==========  ==========
Die (um)                       2953 x 1912 2953 x 1890 \-
Die area (mm2)                 5.647       5.583       7.0 at most
Aspect ratio                   1.54        1.56        near 1.4
Starting utilization           52.2%       55.0%       55%
Setup WNS after placement      +1.289 ns   +1.443 ns   0.952 ns (10%)
Hold WNS after placement       +0.024 ns   +0.015 ns   \-
=============================  ==========  ==========  ==========

.. image:: place.png
   :width: 480
   :alt: Placement of run place-3

The worst path of place-3 runs from ``rec_tready``, with its 4.8 ns budget,
through the output stage's in-flight count:

.. code-block:: text

   4.80    4.80 ^ input external delay
   0.06    4.86 ^ rec_tready (in)
   ...
   0.00    7.08 v u_record_out.in_flight[1]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
           1.44   slack (MET)

The aspect ratio stays a miss, listed in ``signoff/pending``. The four SRAM
columns fix the width at 2953 um, and 55% of the rows' area then gives a
height of 1890 um. A 1.4:1 die would lower utilization to about 45%, because
the synthesized design has half the cells that the outline was first drawn
for (:doc:`synth-1`).

The early sign-off (``signoff run --early``) of the place-3 DEF passed lock,
taps, constraints, exceptions and the SDC's limits in both modes. The placed
netlist was proved equal to the RTL, with ``scan_en`` and ``test_mode`` held at
0, in 22 seconds. The congestion map was not read at this stage, because
global routing had not run.
