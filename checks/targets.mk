# Checks of the bench, the model, the resets and the placed design

SIGNOFF_CONFIG := signoff/edc.toml

.PHONY: ci signoff signoff-ci early model-check reset-check equiv-placed equiv-final
.PHONY: check-clock check-clock-selftest check-parasitics check-parasitics-selftest check-margins check-margins-selftest

# Bench, coverage and mutants on the RTL
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Constraints and taps of the placed design
early: $(FLOW)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_place.def --out build/signoff-early

# Committed cases against a fresh run of the generator and the model
model-check:
	rm -rf build/cases
	python3 tests/cases/generate.py --out build/cases
	diff -r -q -x README.rst -x generate.py -x __pycache__ build/cases tests/cases

# No control output unknown after each reset, in four states
reset-check:
	@mkdir -p build/reset
	tclsh flow/design_files.tcl $(DESIGN_JSON) files | tr ' ' '\n' > build/reset/files.f
	ls tb/models/*.sv >> build/reset/files.f
	echo tb/reset_x_tb.sv >> build/reset/files.f
	$(SIMULATE_FOUR_STATE) -f build/reset/files.f --top reset_x_tb > build/reset/run.log 2>&1 || (tail -20 build/reset/run.log; false)
	@tail -3 build/reset/run.log
	@grep -q "^BENCH PASS" build/reset/run.log

# The placed and the routed netlist against the RTL
equiv-placed: $(FLOW)/5_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW)/5_place.v

equiv-final: final
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW)/final/edc.v

# Whole sign-off of the routed block, then the own checks
#
# The own checks run whatever the verdict, in this order, since the clock and parasitic
# checks read sign-off's extraction and the power self-test reads the power check's files.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/edc || status=1; \
	$(MAKE) -k reset-check check-floorplan check-scan check-scan-selftest check-power check-power-selftest \
	  check-clock check-parasitics check-margins check-clock-selftest check-parasitics-selftest \
	  check-margins-selftest || status=1; \
	exit $$status

ci:
	$(MAKE) model-check
	$(MAKE) signoff-ci
	$(MAKE) reset-check
	$(MAKE) final
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) equiv-final

# Clock tree, parasitic estimates and checkpoint margins of the routed block
#
# The checks read the flow's files unless given others, and sign-off's slow-corner
# extraction of the last `make signoff`, where there is one.
CHECK_OUT ?= $(FLOW)
ROUTED_DEF ?= $(FLOW)/final/edc.def
GLOBAL_ROUTE_DB ?= $(FLOW)/7_route_global.odb
CHECKPOINTS ?= $(FLOW)/checkpoints.tsv
SIGNOFF_SPEF ?= $(wildcard build/signoff/edc/parasitics/ss_100C_1v60.spef)
CHECK_OPENROAD = openroad -no_init -exit

# Insertion delay and skew at the slow corner, extracted or else estimated
check-clock: $(ROUTED_DEF)
	@mkdir -p $(CHECK_OUT)
	CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(SIGNOFF_SPEF) $(CHECK_OPENROAD) checks/clock/check.tcl 2>&1 \
	  | tee $(CHECK_OUT)/check_clock.log | grep --line-buffered -e '^clock-check' -e '^Error'
	@grep -q -e '^clock-check: all checks passed' -e '^clock-check: [0-9]* misses pending, no other miss' $(CHECK_OUT)/check_clock.log

check-clock-selftest: $(ROUTED_DEF)
	@mkdir -p $(CHECK_OUT)
	CHECK_SELFTEST=1 CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(SIGNOFF_SPEF) $(CHECK_OPENROAD) checks/clock/check.tcl 2>&1 \
	  | tee $(CHECK_OUT)/check_clock_selftest.log | grep --line-buffered -e '^clock-check' -e '^Error'
	@grep -q '^clock-check: self-test passed' $(CHECK_OUT)/check_clock_selftest.log

# Global-route estimates against the extraction, net by net
$(CHECK_OUT)/parasitics/estimate_slow.spef: $(GLOBAL_ROUTE_DB) $(basename $(GLOBAL_ROUTE_DB))_slow.spef checks/parasitics/estimate.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(GLOBAL_ROUTE_DB) CHECK_ESTIMATE=$@ $(LAYOUT) parasitics_estimate checks/parasitics/estimate.tcl $(CHECK_OUT)/parasitics/estimate.log

check-parasitics: $(CHECK_OUT)/parasitics/estimate_slow.spef $(ROUTED_DEF)
	@test -n "$(SIGNOFF_SPEF)" || (echo "parasitics-check: FAIL no extraction, run make signoff or give SIGNOFF_SPEF"; false)
	CHECK_DEF=$(ROUTED_DEF) CHECK_ESTIMATE=$< CHECK_EXTRACTED=$(SIGNOFF_SPEF) CHECK_TABLE=$(CHECK_OUT)/parasitics/long_nets.tsv \
	  $(CHECK_OPENROAD) checks/parasitics/check.tcl 2>&1 | tee $(CHECK_OUT)/parasitics/check.log | grep --line-buffered -e '^parasitics-check' -e '^Error'
	@grep -q -e '^parasitics-check: all checks passed' -e '^parasitics-check: [0-9]* misses pending, no other miss' $(CHECK_OUT)/parasitics/check.log

check-parasitics-selftest: $(ROUTED_DEF)
	@mkdir -p $(CHECK_OUT)/parasitics
	@test -n "$(SIGNOFF_SPEF)" || (echo "parasitics-check: FAIL no extraction, run make signoff or give SIGNOFF_SPEF"; false)
	CHECK_SELFTEST=1 CHECK_DEF=$(ROUTED_DEF) CHECK_EXTRACTED=$(SIGNOFF_SPEF) $(CHECK_OPENROAD) checks/parasitics/check.tcl 2>&1 \
	  | tee $(CHECK_OUT)/parasitics/selftest.log | grep --line-buffered -e '^parasitics-check' -e '^Error'
	@grep -q '^parasitics-check: self-test passed' $(CHECK_OUT)/parasitics/selftest.log

# Setup slack at the placement, clock tree and global route checkpoints
check-margins: $(CHECKPOINTS)
	CHECK_CHECKPOINTS=$(CHECKPOINTS) tclsh checks/margins/check.tcl

check-margins-selftest:
	CHECK_SELFTEST=1 tclsh checks/margins/check.tcl

# Scan shift through every chain of the routed netlist, with no SRAM access while scan_en is 1
.PHONY: check-scan check-scan-selftest check-power check-power-selftest
SCAN_NETLIST ?= $(FLOW)/final/edc.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.tsv
SCAN_OUT ?= build/scan
CHECK_SCAN = python3 checks/scan/shift.py --simulator "$(SIMULATE_FOUR_STATE)" \
  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(CHECK_SCAN)

# Break a chain, swap two outputs, mix the clocks and select an SRAM, and see each fail
check-scan-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(CHECK_SCAN) --selftest

# Idle against full-load standard-cell power of the routed netlist
POWER_NETLIST ?= $(FLOW)/final/edc.v
POWER_DEF ?= $(FLOW)/final/edc.def
POWER_OUT ?= build/power
POWER_BENCH_ROOT ?= .
CHECK_POWER = python3 checks/power/check.py --simulator "$(SIMULATE_FOUR_STATE)" \
  --window-simulator "$(SIMULATE_WINDOW)" --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
  --out $(POWER_OUT) --bench-root $(POWER_BENCH_ROOT)

check-power: $(POWER_NETLIST)
	$(CHECK_POWER)

# Give the full-load activity of the last check-power as the idle one, and see the ratio fail
check-power-selftest: $(POWER_NETLIST)
	$(CHECK_POWER) --selftest
