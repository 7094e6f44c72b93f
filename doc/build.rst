Building and checking Chimborazo-EDC
====================================

The block is built from its own checkout with the installed tools. ``make``
builds release 5.0 into ``build/flow``, and ``make signoff`` builds it and signs
it off. Earlier releases are built from their own commits (see the README). A
stage is redone when the content of its inputs changes, not its date.
Make ``build`` a link to a folder outside the checkout if you want results to
survive a fresh clone.

Needed tools
------------

The flow needs the tools listed in ``tools/README.rst`` (which tool runs each
step, and their versions), OpenROAD and OpenSTA, KLayout, Yosys, Python 3 with
NumPy, tclsh with tcllib, Verilator 5, GNU patch, and the sky130A kit with
sky130_fd_sc_hd and its SRAM macros under ``$PDK_ROOT``.
``flow/congestion_map.py`` also needs ImageMagick. Sign-off is the installed
``signoff`` command, configured in ``signoff/edc.toml``. Only its SIGNOFF PASS
signs a release off.

Folders
-------

==================  ==========================================================
Folder              Contents
==================  ==========================================================
``rtl/``            SystemVerilog of release 5.0, one module per file, top
                    ``edc_top``
``tb/``             self-checking testbench ``edc_tb``, four-state reset check
                    ``reset_x_tb``, simulation models of the SRAMs and the clock
                    gate and tie cells
``model/``          bit-exact reference model, with the host's joins
``tests/cases/``    generated test scans with their expected records
``constraints/``    SDC for the modes ``func`` and ``shift``
``flow/``           technology set-up and one layout script per stage, the
                    spare-cell groups among them
``checks/``         own checks of the targets that sign-off does not measure,
                    and the CI targets
``signoff/``        sign-off configurations, locked limits and open items
``runs/``           table of runs and a record of each run that decided something
``tools/``          everything specific to the synthesis, layout, simulation and
                    equivalence tools, with their versions
==================  ==========================================================

Layout
------

``make`` runs synthesis and every layout stage into ``build/flow``, ending with
``build/flow/final/edc.def``, ``edc.v`` and ``edc.gds``. It builds the floorplan
``grid_compact`` of ``flow/settings.tcl``, and the global placement stage puts
the spare-cell groups among the logic (``flow/spares.tcl``). Release 1.0's grid
stays in the same file as ``grid_route3``, and ``make
FLOORPLAN_ARRANGEMENT=grid_route3`` builds it with this flow. The choice is kept
in ``build/flow/stamps/arrangement``, so a new choice redoes the floorplan and
every stage after it. The supply feed points in ``signoff/power_sources.toml``
belong to the default floorplan, so sign-off of ``grid_route3`` is done from
release 1.0's commit, c6c39ce.

``make handoff`` writes the hand-off views into ``build/flow/handoff``: the GDS,
the block's abstract LEF with the pin access open, Liberty timing models and
SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist with and
without supply pins, and one SDC per mode that sources no other file. It then
reads every view back into OpenSTA, KLayout and Yosys, stops on any error, and
times a one-instance wrapper with the models against the block's own timing of
its ports. ``doc/integration.rst`` gives the figures, and ``make handoff-doc``
rewrites its tables from the views.

Earlier changes in metal
------------------------

``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch`` hold release 2.1's RTL,
model and bench patches on release 2.0's sources, and ``flow/join_eco.tcl``,
``checks/eco/cases.py`` and ``signoff/edc_eco.toml`` its change stage, case check and
sign-off configuration. Release 3.0's sources hold that function, so the build and CI
no longer use them. They run at commit 2be9313, where ``make eco-final`` builds
release 2.1 on release 2.0's final layout.

Release 3.1's change stage ``flow/bound_eco.tcl`` and ``eco/release30.patch``, which
takes its sources back to release 3.0's RTL, run at commit eafd91f, where ``make``
builds release 3.0's layout in ``build/base/flow`` and the change on it, and
``make eco-untouched`` and ``make eco-spare-paths`` run ``checks/eco/untouched.py`` and
``checks/eco/spare_paths.tcl`` on the result. Releases 4.0 and 5.0 build on release 3.1's
function, so the build and CI no longer use these files.

Sign-off and own checks
-----------------------

``make signoff`` rebuilds what has changed, writes the hand-off views, runs the
whole sign-off and then the own checks, whatever the verdict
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
``check-spares``            the spare groups, their mix, ties and area, the
                            revision tie cells, and the distance from every
                            register to the nearest spare of each kind
``power-sources-check``     the committed supply feed points against the power
                            grid
``bench-checks``            every bench run with checks bound inside the design
``bench-two-lanes``         the bench's two-lane runs, with the same checks, on
                            a copy of the RTL built at ``LANES`` = 2
``known-misses``            each listed miss of ``tests/cases`` still fails the
                            bench with the errors that
                            ``tests/misses/misses.mk`` lists, and
                            ``signoff/pending`` holds its row
==========================  ====================================================

``make signoff`` runs ``power-sources-check`` before the sign-off and the other checks
of the table after it, except ``bench-checks``, ``bench-two-lanes`` and ``known-misses``,
which ``make ci`` runs.

``make idle-sweep`` measures, at four and at two lanes, the idle gap after a line's
last beat that ends a scan, against the figures of the specification. It runs outside
``make ci`` and ``make signoff`` (about a minute, ``runs/idle-1.rst``).

The floorplan, spare, scan, power, clock, parasitic, margin and listed-miss checks have a ``-selftest`` target that feeds the check a bad input and expects it to fail.
``tb/run_checks.py --selftest`` does the same for the bound checks. A miss that
``signoff/pending`` lists under the check's key prints as pending and does not
fail the target. The block is one flat level, so there is no timing across a
hierarchy to check.

Continuous integration
----------------------

The test command, which CI runs on a clean checkout through ``.ci/run``, is::

   make ci

It regenerates the test cases and compares them with the committed ones. Then
two sequences run side by side. The first runs sign-off's bench, coverage and
mutant checks on the RTL, every bench run with the checks bound inside the design,
the two-lane runs, the four-state reset check, the test faults (``make test-faults``: each fault
of ``tests/faults`` applied to a copy of the RTL, and the test that must catch it
seen to fail) and the listed misses with their self-test, into ``build/ci-rtl.log``, which is printed when
both have ended. The second runs the flow at full size, through detailed routing
and the ECO stage to the final layout and GDS. It runs the early sign-off of the placed
DEF, holds the placed design to the floorplan and scan targets (with the check's own
self-test), checks the spare pool of the final layout (with its self-test), compares
the committed supply feed points with the power grid, and proves the routed netlist
equal to the RTL. ``make ci`` fails if either sequence fails.
