signoff-1: first sign-off of the routed block
=============================================

``signoff run signoff/edc.toml --only timing,layout,size,structure,crossings``
ran on the route-2 layout (the same DEF, byte for byte, from a scratch copy of
the tree) in 14 minutes 35 seconds. The bench, coverage and mutant checks run in
CI. Equivalence to the RTL (``equiv``, ``rtl``), gate-level simulation and the
DRC and LVS decks were not run, and neither were the goals.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  placement    4 of 4 items passed
   FAIL  antenna      0 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   6 of 19 items passed
   FAIL  slack        44 of 48 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed

=====================================  ===============  ========================
Figure                                 Value            Target
=====================================  ===============  ========================
setup slack, func, ss_100C_1v60        -0.476 ns        0
setup slack, func, tt / ff             +2.001 / +2.683  0
hold slack, func, ss / tt / ff         +0.409 / +0.155  0
                                       / +0.079 ns
removal slack, shift, ss               -0.356 ns        0
clock latency at ss                    3.82 ns          4.5 ns at most
clock skew at ss                       0.532 ns         0.7 ns at most
port register skew                     0.178 ns         0.5 ns with macros
clock pin slew at tt                   153.6 ps         150 ps at most
power, workload                        244.1 mW         \-
  of which SRAMs (Liberty and limits)  179.7 mW         \-
  of which clock                       16.2 mW          \-
static IR drop                         0.09%            3%
router violations                      0                0
die area                               6,929,569 um2    7,000,000 at most
macro area                             4,174,251 um2    4,170,000 at least
=====================================  ===============  ========================

The failures, each listed in ``signoff/pending``:

* Setup at ss misses on 8 endpoints, the worst from
  ``u_strip_proc.follower_phase`` to ``u_strip_proc.table_word[6]``. The path has
  twelve cells, half of them buffers and inverters on wires that cross the wide
  channels of the route-2 die, and its launch clock runs through the strip
  processor's gate 0.4 ns later than its capture branch.
* Removal in shift mode misses by 0.356 ns from ``rst_n`` into
  ``u_core_reset.stage1``. In shift mode the reset bypass makes this a real path,
  and the flow repairs hold in func mode only.
* 65 nets break the antenna rule, among them ``reg_addr`` inputs on met4 at hold
  buffers (ratio 3516 against 2774), although the flow's own check after its
  repair found none.
* Slew and capacitance exceed their limits on several hundred pins at ss. Among
  them are the SRAM read data pins, whose Liberty allows 27.6 fF, driving wires
  to capture flip-flops that placement did not keep beside the macro.
* 31 clock pins have a slew of up to 153.6 ps at tt against 150 ps.

The IR drop figure is fed at all 226 met5 pin shapes of the block, with the
SRAMs' power from the limits, so it is an estimate. Power of the SRAMs rests on
their typical-only Liberty and is an estimate too.
