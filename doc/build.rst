Building and checking Chimborazo-EDC
====================================

The block is built from its own checkout with the installed tools. ``make``
builds release 1.1 into ``build/flow``, ``make eco-final`` builds release 1.2 on
top of it into ``build/eco``, and ``make signoff`` builds both and signs both
off. A stage is redone when the content of its inputs changes, not its date.
Make ``build`` a link to a folder outside the checkout if you want results to
survive a fresh clone.

Needed tools
------------

The flow needs the tools listed in ``tools/README.rst`` (which tool runs each
step, and their versions), OpenROAD and OpenSTA, KLayout, Yosys, Python 3 with
NumPy, tclsh with tcllib, Verilator 5, GNU patch, and the sky130A kit with
sky130_fd_sc_hd and its SRAM macros under ``$PDK_ROOT``.
``flow/congestion_map.py`` also needs ImageMagick. Sign-off is the installed
``signoff`` command, configured in ``signoff/edc.toml`` for release 1.1 and in
``signoff/edc_eco.toml`` for release 1.2. Only its SIGNOFF PASS signs a release
off.

Folders
-------

==================  ==========================================================
Folder              Contents
==================  ==========================================================
``rtl/``            SystemVerilog of release 1.1, one module per file, top
                    ``edc_top``
``tb/``             self-checking testbench ``edc_tb``, four-state reset check
                    ``reset_x_tb``, simulation models of the SRAMs and the clock
                    gate cell
``model/``          bit-exact reference model of release 1.1
``tests/cases/``    generated test scans with their expected records
``eco/``            release 1.2's changes to the RTL, model, cases and bench,
                    as patches
``constraints/``    SDC for the modes ``func`` and ``shift``
``flow/``           technology set-up, one layout script per stage, and the
                    gate-level change and change stage of release 1.2
``checks/``         own checks of the targets that sign-off does not measure,
                    and the CI targets
``signoff/``        sign-off configurations, locked limits and open items
``runs/``           table of runs and a record of each run that decided something
``tools/``          everything specific to the synthesis, layout, simulation and
                    equivalence tools, with their versions
==================  ==========================================================

Release 1.1
-----------

``make`` runs synthesis and every layout stage into ``build/flow``, ending with
``build/flow/final/edc.def``, ``edc.v`` and ``edc.gds``. It builds the floorplan
``grid_compact`` of ``flow/settings.tcl``. Release 1.0's grid stays in the same
file as ``grid_route3``, and ``make FLOORPLAN_ARRANGEMENT=grid_route3`` builds it
with release 1.1's flow. In a clean clone of commit 78f03f4 that built in 27.6
minutes the same final DEF as release 1.0's layout final-7 (equal SHA-256, run
g3-1 in ``runs/floorplan-2.rst``). The choice is kept in
``build/flow/stamps/arrangement``, so a new choice redoes the floorplan and every
stage after it. The supply feed points in ``signoff/power_sources.toml`` belong
to the default floorplan, so sign-off of ``grid_route3`` is done from release
1.0's commit, c6c39ce.

``make handoff`` writes the hand-off views into ``build/flow/handoff``: the GDS,
the block's abstract LEF with the pin access open, Liberty timing models and
SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist with and
without supply pins, and one SDC per mode that sources no other file. It then
reads every view back into OpenSTA, KLayout and Yosys, stops on any error, and
times a one-instance wrapper with the models against the block's own timing of
its ports. ``doc/integration.rst`` gives the figures, and ``make handoff-doc``
rewrites its tables from the views.

Release 1.2
-----------

Release 1.2 is a functional ECO on release 1.1's final layout, so release 1.1's
RTL, model, cases, bench and scripts stay as they are and ``make`` still builds
release 1.1. The ECO's targets work in ``build/eco``:

=====================  ==========================================================
Target                 What it does
=====================  ==========================================================
``eco-source``         copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
                       ``design.json`` to ``build/eco/src``, applies the patches
                       of ``eco/``, generates the cases there and writes
                       ``build/eco/design.json`` with paths from the project's
                       root
``eco-synth``          synthesizes the patched RTL into
                       ``build/eco/flow/synth/edc.v``
``eco-final``          maps the gate-level change (``flow/crack_eco_change.sv``),
                       runs the change stage (``flow/crack_eco.tcl``) on a copy
                       of release 1.1's final database, then release 1.1's own
                       ECO and final stages on the result, and compares every
                       net's routed length with release 1.1's
                       (``flow/eco_detours.py``)
``eco-handoff``        the hand-off views of release 1.2 in
                       ``build/eco/flow/handoff``
``eco-equiv``          proves the ECO's routed netlist equal to the patched RTL
``eco-cases-check``    holds the ECO's expected records to release 1.1's: only
                       crack records at open lines may differ
                       (``checks/eco/cases.py``)
``eco-bench-checks``   every patched bench run with the checks bound inside the
                       design
``signoff-ci-eco``     sign-off's bench, coverage and mutant checks on the
                       patched RTL
``eco-checks``         the own checks on release 1.2: reset, floorplan and scan
                       targets, scan shift, idle power and clock
=====================  ==========================================================

Sign-off and own checks
-----------------------

``make signoff`` rebuilds what has changed, writes the hand-off views of both
releases, runs the whole sign-off of release 1.1 and its own checks, then the
whole sign-off of release 1.2 and its own checks, whatever the verdicts
(``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``). The own checks are:

==========================  ====================================================
Target                      Check
==========================  ====================================================
``check-floorplan``         utilization, outline, macro grid and halos, pin
                            sides, chains and routing layers
``reset-check``             no control output unknown after each reset, in four
                            states
``check-scan``              a shift through all 16 chains of the routed netlist,
                            with no SRAM access while ``scan_en`` is 1
``check-power``             idle standard-cell power, clock tree included,
                            against full load, from the bench's idle and
                            workload runs on the routed netlist
``check-clock``             insertion delay and skew at ss over all sinks, the
                            SRAM clock pins included, with sign-off's extraction
``check-parasitics``        global-route capacitance estimates against
                            extraction, per layer, for nets over 200 um
``check-margins``           setup slack at the placement, clock tree and global
                            route checkpoints
``power-sources-check``     the committed supply feed points against the power
                            grid
``bench-checks``            every bench run with checks bound inside the design
==========================  ====================================================

The floorplan, scan, power, clock, parasitic and margin checks have a
``-selftest`` target that feeds the check a bad input and expects it to fail.
``tb/run_checks.py --selftest`` does the same for the bound checks, and
``make eco-cases-selftest`` for the case comparison. A miss that
``signoff/pending`` lists under the check's key prints as pending and does not
fail the target. The block is one flat level, so there is no timing across a
hierarchy to check.

Continuous integration
----------------------

The test command, which CI runs on a clean checkout through ``.ci/run``, is::

   make ci

It regenerates the test cases and compares them with the committed ones, and
makes release 1.2's patched copy. Then two sequences run side by side. The
first runs sign-off's bench, coverage and mutant checks on release 1.1's RTL,
every bench run with the checks bound inside the design and the four-state
reset check, then the same bench, coverage and mutant checks and bound checks
on release 1.2's patched copy and the comparison of its cases, into
``build/ci-rtl.log``, which is printed when both have ended. The second runs
release 1.1's flow at full size through detailed routing, the ECO and the GDS,
runs the early sign-off of the placed DEF, holds the placed design to the
floorplan and scan targets (with the check's own self-test), compares the
committed supply feed points with the power grid, proves the routed netlist
equal to the RTL, then builds release 1.2 and proves its routed netlist equal to
the patched RTL. ``make ci`` fails if either sequence fails.
