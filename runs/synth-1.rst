synth-1: first synthesis of the full RTL
========================================

The whole RTL at ``LANES`` = 4 was synthesized at the slow corner
(ss_100C_1v60) with every register kept under its RTL name. It gave 41,364
cells, 11,537 of them registers, against the 85,000 that the plan estimated.
The design was neither padded nor cut to close the gap.

.. code-block:: text

   cells 41364
   registers 11537
   area 4633285.101      (um2, the 15 SRAMs included)

The difference comes from the ridge filter bank and the contour predictor:

==============================  ========  ===========================================
Unit                            Cells     Why it differs from the estimate
==============================  ========  ===========================================
ridge filter bank, four lanes   11,733    Estimate 40,000. Since ``A[i] + C[i] = 256``
                                          for every direction, each steered response
                                          is ``128 (Rxx + Ryy)`` plus a term whose
                                          opposite directions cancel, so the eight
                                          28-bit weighted sums and the 8-way maximum
                                          reduce to two products and one comparison a
                                          lane. The result is the same, bit for bit.
edge, predictor, notch,         4,249     Estimate 13,000. The forecast multiply runs
classifier                                serially over 22 cycles of the 512 that a
                                          line allows.
strip store and processor       14,534    Estimate 12,000, including the 8 wrappers.
input and line store            5,324     Estimate 8,000.
registers, records, crossings   4,200     Estimate 10,000.
==============================  ========  ===========================================

After scan insertion, taps and repair, placement holds 49,995 cells (run
place-3). The floorplan follows from this count (see :doc:`place-1`).
