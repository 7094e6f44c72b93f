signoff-2: whole sign-off of the first routed layout
====================================================

``signoff run signoff/edc.toml`` ran in full, both modes and every corner, on
the route-2 layout of commit 7c0177f, from a clean clone of commit 2a63470 (the
same RTL, bench and flow files) with route-2's build folder copied in. It took
52 minutes 17 seconds, of which the DRC deck took 52 minutes on its own in
parallel with the rest. The clone had no copy of the locked limits beside it, so
``lock`` was not compared (N/A). The verdict was SIGNOFF FAIL.

.. code-block:: text

   PASS  design, size, bench, structure, coverage, grid, crossings, equiv,
         placement, parasitics, corners, macros, exceptions, constrained,
         sdc, power, ir, routing, rtl, lvs, goals
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   6 of 19 items passed
   OPEN  slack        44 of 48 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
   FAIL  drc          3 of 4 items passed
   ERROR record       0 of 1 items passed
   N/A   lock, frozen, rebuilt, levels, faults

The open checks repeat signoff-1 (setup -0.476 ns at ss, removal -0.356 ns in
shift, 65 antenna nets, slew and capacitance, clock pin slew). The rest is new:

* ``gatesim`` failed every run from the all-ones start on the synthesized and
  the final netlist:

  .. code-block:: text

     fail synth/test=workload: fails from ones: %Error: sky130_sram_2kbyte_1rw1r_32x512_8.sv:62:
       Assertion failed in edc_tb.dut.u_u_line_store.u_buf3.u_macro: ... port 1 reads
       address 511 while port 0 writes it

  The bench's SRAM model stopped the run on a read-write conflict at time 0,
  before reset had reached the wrapper's select registers, which start at 1.
  The model now stops on a conflict only once both ports have been deselected,
  and only loses the data before that (commit 31940d2). A directed run with a
  conflict after a deselect still stops.
* ``drc`` found four ``npc.2`` spacings (0.27 um) in the cell rows, for example
  at (1204.36, 1388.82). These are the tie cells (``conb_1``) next to cells whose
  n-well implant edge is too close. The flow now pads ``conb_1`` by one site on
  each side before every legalisation.
* ``record`` had no row in ``runs/signoff.csv``; the run that signs off is made
  with ``--record``.
* LVS passed, and the DRC deck passed every other rule. The SRAMs are black
  boxes to both decks, and density was not checked.
