# Checks of the bench, the model, the resets and the placed design

SIGNOFF_CONFIG := signoff/edc.toml

.PHONY: ci signoff signoff-ci early model-check reset-check equiv-placed equiv-final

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
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/edc
	$(MAKE) reset-check check-floorplan

ci:
	$(MAKE) model-check
	$(MAKE) signoff-ci
	$(MAKE) reset-check
	$(MAKE) final
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) equiv-final
