# Chimborazo-EDC build

DESIGN_JSON ?= design.json
FLOW ?= build/flow
KIT ?= build/kit
export FLOW_DIR := $(FLOW)
export KIT_DIR := $(KIT)
TOP = $(shell tclsh flow/design_files.tcl $(DESIGN_JSON) top)
RTL_FILES = $(shell tclsh flow/design_files.tcl $(DESIGN_JSON) files)
EQUIV_NETLIST ?= $(FLOW)/synth/edc.v
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all

include tools/tools.mk
include checks/targets.mk
include tests/misses/misses.mk

.PHONY: all flow kit synth floorplan scan pdn place_global place picture check-floorplan check-floorplan-selftest clean-flow FORCE
all: flow

# RTL, testbench and model
#
# These hooks take the recipes of the RTL, bench and model makefiles.
rtl::
bench::
model::

# Content stamps
#
# A stage depends on the stamp of its inputs, which is rewritten only when their content
# changes, so a stage is redone on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(KIT)/cells.tcl constraints/func.sdc $(LAYOUT_OPTIONS_HOOK)

# Technology set-up from the installed kit
kit: $(KIT)/cells.tcl
$(FLOW)/stamps/kit: flow/kit.tcl FORCE
	$(stamp)
$(KIT)/cells.tcl: $(FLOW)/stamps/kit
	tclsh flow/kit.tcl $(KIT)

# Synthesis of the design's file list
synth: $(FLOW)/synth/edc.v
$(FLOW)/stamps/synth: tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(RTL_FILES) $(KIT)/cells.tcl FORCE
	$(stamp)
$(FLOW)/synth/edc.v: $(FLOW)/stamps/synth
	@mkdir -p $(dir $@)
	$(SYNTHESIZE) $(FLOW)/synth $(KIT) constraints/func.sdc $(TOP) $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; false)
	@grep -E "^(cells|registers|area) " $(FLOW)/synth/results.rpt | sed 's/^/synth: /'

# Floorplan choice from the command line
#
# FLOORPLAN_ARRANGEMENT names an arrangement of flow/settings.tcl other than the default,
# such as grid_route3 for release 1.0's grid. The choice is kept in a file of its own, so
# that a new choice redoes the floorplan and everything after it.
export FLOORPLAN_ARRANGEMENT
$(FLOW)/stamps/arrangement: FORCE
	@mkdir -p $(dir $@)
	@echo "arrangement $(FLOORPLAN_ARRANGEMENT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout stages, each with a checkpoint
floorplan: $(FLOW)/1_floorplan.odb
$(FLOW)/stamps/floorplan: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW)/synth/edc.v $(FLOW)/stamps/arrangement FORCE
	$(stamp)
$(FLOW)/1_floorplan.odb: $(FLOW)/stamps/floorplan
	$(LAYOUT) floorplan flow/floorplan.tcl $(FLOW)/1_floorplan.log

scan: $(FLOW)/2_scan.odb
$(FLOW)/stamps/scan: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW)/1_floorplan.odb FORCE
	$(stamp)
$(FLOW)/2_scan.odb: $(FLOW)/stamps/scan
	$(LAYOUT) scan flow/scan_swap.tcl $(FLOW)/2_scan.log

pdn: $(FLOW)/3_pdn.odb
$(FLOW)/stamps/pdn: flow/pdn.tcl $(FLOW_COMMON) $(FLOW)/2_scan.odb FORCE
	$(stamp)
$(FLOW)/3_pdn.odb: $(FLOW)/stamps/pdn
	$(LAYOUT) pdn flow/pdn.tcl $(FLOW)/3_pdn.log

place_global: $(FLOW)/4_place_global.odb
$(FLOW)/stamps/place_global: flow/place_global.tcl flow/spares.tcl flow/spare_sites.py $(FLOW_COMMON) $(FLOW)/3_pdn.odb FORCE
	$(stamp)
$(FLOW)/4_place_global.odb: $(FLOW)/stamps/place_global
	$(LAYOUT) place_global flow/place_global.tcl $(FLOW)/4_place_global.log

place: $(FLOW)/5_place.odb
$(FLOW)/stamps/place: flow/place_repair.tcl $(FLOW_COMMON) $(FLOW)/4_place_global.odb FORCE
	$(stamp)
$(FLOW)/5_place.odb: $(FLOW)/stamps/place
	$(LAYOUT) place flow/place_repair.tcl $(FLOW)/5_place.log

flow: place

# Placement picture: the cells as a density map, the SRAMs filled, the channels left dark
picture: $(FLOW)/5_place.png
$(FLOW)/5_place.png: $(FLOW)/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/5_place.def PICTURE_PNG=$@ openroad -no_init -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
	  || (tail -5 $(FLOW)/picture.log; false)
	@grep "^picture:" $(FLOW)/picture.log

# Floorplan and scan targets: starting utilization on the floorplan, the rest on the placement
CHECK_FLOORPLAN = openroad -no_init -exit checks/floorplan/check.tcl
check-floorplan: $(FLOW)/5_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW)/3_pdn.def $(CHECK_FLOORPLAN) > $(FLOW)/check_floorplan.log 2>&1 \
	  || (grep floorplan-check $(FLOW)/check_floorplan.log; false)
	CHECK_STAGE=placed CHECK_DEF=$(FLOW)/5_place.def CHECK_CHAINS=$(FLOW)/scan_chains.tsv $(CHECK_FLOORPLAN) > $(FLOW)/check_placed.log 2>&1 \
	  || (grep floorplan-check $(FLOW)/check_placed.log; false)
	@grep -h floorplan-check $(FLOW)/check_floorplan.log $(FLOW)/check_placed.log

# Damage the placed design in memory and see the check fail on each fault
check-floorplan-selftest: $(FLOW)/5_place.odb
	CHECK_SELFTEST=1 CHECK_STAGE=placed CHECK_DEF=$(FLOW)/5_place.def CHECK_CHAINS=$(FLOW)/scan_chains.tsv $(CHECK_FLOORPLAN) > $(FLOW)/check_selftest.log 2>&1 \
	  || (grep floorplan-check $(FLOW)/check_selftest.log; false)
	@grep -E "self-test|FAIL" $(FLOW)/check_selftest.log

clean-flow:
	rm -rf $(FLOW)

# Clock tree, routing and final layout
.PHONY: cts route_global route_detail eco final picture-spares
PYTHON_EXE ?= python3
flow: final

cts: $(FLOW)/6_cts.odb
$(FLOW)/stamps/cts: flow/cts.tcl flow/clock_report.tcl flow/clock_edits.tcl $(FLOW_COMMON) $(FLOW)/5_place.odb FORCE
	$(stamp)
$(FLOW)/6_cts.odb: $(FLOW)/stamps/cts
	$(LAYOUT) cts flow/cts.tcl $(FLOW)/6_cts.log

route_global: $(FLOW)/7_route_global.odb
$(FLOW)/stamps/route_global: flow/route_global.tcl flow/extract.tcl $(ESTIMATE_HOOK) $(FLOW_COMMON) $(FLOW)/6_cts.odb FORCE
	$(stamp)
$(FLOW)/7_route_global.odb: $(FLOW)/stamps/route_global
	$(LAYOUT) route_global flow/route_global.tcl $(FLOW)/7_route_global.log

route_detail: $(FLOW)/8_route_detail.odb
$(FLOW)/stamps/route_detail: flow/route_detail.tcl flow/repair_routed.tcl $(FLOW_COMMON) $(FLOW)/7_route_global.odb FORCE
	$(stamp)
$(FLOW)/8_route_detail.odb: $(FLOW)/stamps/route_detail
	$(LAYOUT) route_detail flow/route_detail.tcl $(FLOW)/8_route_detail.log

eco: $(FLOW)/8_eco.odb
$(FLOW)/stamps/eco: flow/eco.tcl flow/repair_routed.tcl $(FLOW_COMMON) $(FLOW)/8_route_detail.odb FORCE
	$(stamp)
$(FLOW)/8_eco.odb: $(FLOW)/stamps/eco
	$(LAYOUT) eco flow/eco.tcl $(FLOW)/8_eco.log

# Final DEF, netlist, GDS merged from the kit's cell and SRAM layouts, and a picture
final: $(FLOW)/final/edc.gds $(FLOW)/final/edc.png
$(FLOW)/stamps/final: flow/final.tcl flow/gds.py $(FLOW_COMMON) $(FLOW)/8_eco.odb FORCE
	$(stamp)
$(FLOW)/final/edc.def: $(FLOW)/stamps/final
	$(LAYOUT) final flow/final.tcl $(FLOW)/9_final.log
$(FLOW)/final/edc.gds: $(FLOW)/final/edc.def
	$(PYTHON_EXE) flow/gds.py $< $(KIT) $@ > $(FLOW)/gds.log 2>&1 || (tail -5 $(FLOW)/gds.log; false)
	@tail -2 $(FLOW)/gds.log
$(FLOW)/final/edc.png: $(FLOW)/final/edc.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=4.0 openroad -no_init -exit flow/picture.tcl > $(FLOW)/final_picture.log 2>&1

# The final layout with the spare groups ringed in white and the revision tie cells in magenta
picture-spares: $(FLOW)/final/edc_spares.png
$(FLOW)/final/edc_spares.png: $(FLOW)/final/edc.png flow/mark_spares.py
	python3 flow/mark_spares.py $(FLOW)/final/edc.def $< 4.0 $@

# Hand-off views: block abstract, timing models and SPEF at three corners, netlists, GDS and
# each mode's constraints, then each read back by the open tools and the ports timed in a
# one-instance wrapper
#
# Each corner is written by a session of its own, because with several corners loaded the
# fast model takes the slow corner's delays.
.PHONY: handoff handoff-selftest handoff-doc
HANDOFF := $(FLOW)/handoff
HANDOFF_CHECK := $(FLOW)/handoff_check
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/edc_top_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/edc_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF)/edc_top.lef $(HANDOFF)/edc.gds $(HANDOFF)/edc.v $(HANDOFF)/edc_power.v
HANDOFF_VIEW_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/views_$(corner)_$(mode).log))
HANDOFF_PORTS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,model flat,$(HANDOFF_CHECK)/ports_$(corner)_$(view).tsv))
TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
handoff: $(HANDOFF_CHECK)/readback.done $(HANDOFF_CHECK)/ports.tsv
signoff: handoff

# Fail on a tool's warning or error in a log, past the fill and tap cells that have no timing view
HANDOFF_SCAN_LOG = ! grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $(1) | grep -v -E '^Warning 198: .* module sky130_fd_sc_hd__(fill_[0-9]+|tapvpwrvgnd_1) not found'

$(FLOW)/stamps/handoff: flow/handoff.tcl flow/settings.tcl constraints/func.sdc $(FLOW)/final/edc.def FORCE
	$(stamp)

# Models, SPEF and clock arrivals, one corner after another, the slow one first with the raw abstract
$(HANDOFF)/edc_top_ss_100C_1v60.lib: $(FLOW)/stamps/handoff
$(HANDOFF)/edc_top_tt_025C_1v80.lib: $(FLOW)/stamps/handoff $(HANDOFF)/edc_top_ss_100C_1v60.lib
$(HANDOFF)/edc_top_ff_n40C_1v95.lib: $(FLOW)/stamps/handoff $(HANDOFF)/edc_top_tt_025C_1v80.lib
$(HANDOFF_MODELS): $(HANDOFF)/edc_top_%.lib:
	HANDOFF_CORNER=$* $(LAYOUT) handoff_$* flow/handoff.tcl $(FLOW)/handoff_$*.log
	@grep "^handoff:" $(FLOW)/handoff_$*.log

# Abstract with the pin access opened in every blocked layer
$(HANDOFF)/edc_top.lef: $(HANDOFF)/edc_top_ss_100C_1v60.lib flow/abstract.py
	$(PYTHON_EXE) flow/abstract.py $(FLOW)/handoff_abstract.lef $(TECH_LEF) $@

# Mode constraints that source nothing, their budgets counted from a named register
$(HANDOFF_SDC) &: $(HANDOFF_MODELS) flow/handoff_sdc.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
	tclsh flow/handoff_sdc.tcl $(FLOW) "$(HANDOFF_CORNERS)" $(HANDOFF_MODES)

# GDS and netlists as the final stage wrote them, pins on the drawing and pin datatypes
$(HANDOFF)/edc.gds: $(FLOW)/final/edc.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/edc.v $(HANDOFF)/edc_power.v: $(HANDOFF)/%: $(FLOW)/final/edc.def
	@mkdir -p $(dir $@)
	cp $(FLOW)/final/$* $@

# Read every view back: abstract in OpenROAD, GDS in KLayout, netlists in Yosys, and each
# corner's netlist, SPEF, model and mode constraints in OpenSTA
$(HANDOFF_CHECK)/abstract.log: $(HANDOFF)/edc_top.lef checks/handoff/abstract.tcl
	@mkdir -p $(dir $@)
	HANDOFF_DIR=$(HANDOFF) openroad -no_init -exit checks/handoff/abstract.tcl > $@.part 2>&1 || (grep abstract-check $@.part; false)
	$(call HANDOFF_SCAN_LOG,$@.part)
	@grep abstract-check $@.part
	@mv $@.part $@
$(HANDOFF_CHECK)/gds.log: $(HANDOFF)/edc.gds $(HANDOFF)/edc_top.lef checks/handoff/gds.py
	@mkdir -p $(dir $@)
	HANDOFF_DIR=$(HANDOFF) $(PYTHON_EXE) checks/handoff/gds.py > $@.part 2>&1 || (cat $@.part; false)
	@cat $@.part
	@mv $@.part $@
$(HANDOFF_CHECK)/netlist.log: $(HANDOFF)/edc.v $(HANDOFF)/edc_power.v checks/handoff/netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_OUT=$(HANDOFF_CHECK) CHECK_NETLISTS="$(HANDOFF)/edc.v $(HANDOFF)/edc_power.v" yosys -q -c checks/handoff/netlist.tcl > $@.part 2>&1 \
	  || (tail -5 $@.part; false)
	@cat $@.part
	@mv $@.part $@
$(HANDOFF_VIEW_CHECKS): $(HANDOFF_CHECK)/views_%.log: $(HANDOFF_VIEWS) checks/handoff/views.tcl
	@mkdir -p $(dir $@)
	CHECK_MODE=$(lastword $(subst _, ,$*)) CHECK_CORNER=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HANDOFF_DIR=$(HANDOFF) KIT_DIR=$(KIT) \
	  sta -no_init -exit checks/handoff/views.tcl > $@.part 2>&1 || (grep views-check $@.part; false)
	$(call HANDOFF_SCAN_LOG,$@.part)
	@grep views-check $@.part
	@mv $@.part $@
$(HANDOFF_CHECK)/readback.done: $(HANDOFF_CHECK)/abstract.log $(HANDOFF_CHECK)/gds.log $(HANDOFF_CHECK)/netlist.log $(HANDOFF_VIEW_CHECKS)
	@touch $@

# Time the wrapper's ports with the model and flat at every corner, and hold the two together
#
# The check fails where the model reads a port more kindly than flat timing by more than this.
HANDOFF_MODEL_LIMIT_PS := 100
$(HANDOFF_CHECK)/edc_chip.v: $(HANDOFF)/edc_top.lef checks/handoff/wrapper.py
	@mkdir -p $(dir $@)
	python3 checks/handoff/wrapper.py $< edc_chip $@
$(HANDOFF_PORTS): $(HANDOFF_CHECK)/ports_%.tsv: $(HANDOFF_CHECK)/edc_chip.v $(HANDOFF_CHECK)/readback.done checks/handoff/wrapper.tcl
	WRAPPER_VIEW=$(lastword $(subst _, ,$*)) WRAPPER_CORNER=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HANDOFF_DIR=$(HANDOFF) KIT_DIR=$(KIT) \
	  WRAPPER_VERILOG=$< WRAPPER_OUT=$@.part sta -no_init -exit checks/handoff/wrapper.tcl > $(HANDOFF_CHECK)/ports_$*.log 2>&1 \
	  || (grep wrapper: $(HANDOFF_CHECK)/ports_$*.log; false)
	$(call HANDOFF_SCAN_LOG,$(HANDOFF_CHECK)/ports_$*.log)
	@grep wrapper: $(HANDOFF_CHECK)/ports_$*.log
	@mv $@.part $@
$(HANDOFF_CHECK)/ports.tsv: $(HANDOFF_PORTS) checks/handoff/ports.py
	python3 checks/handoff/ports.py --limit-ps $(HANDOFF_MODEL_LIMIT_PS) --out $@ $(HANDOFF_PORTS)

# Damage the abstract, the GDS, a netlist and a mode's constraints, and see each read-back fail
HANDOFF_SELFTEST := $(HANDOFF_CHECK)/selftest
handoff-selftest: $(HANDOFF_CHECK)/readback.done
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/netlist $(HANDOFF_SELFTEST)/views
	CHECK_SELFTEST=1 HANDOFF_DIR=$(HANDOFF) openroad -no_init -exit checks/handoff/abstract.tcl > $(HANDOFF_SELFTEST)/abstract.log 2>&1; \
	  grep "abstract-check: self-test" $(HANDOFF_SELFTEST)/abstract.log; grep -q "abstract-check: self-test passed" $(HANDOFF_SELFTEST)/abstract.log
	CHECK_SELFTEST=1 HANDOFF_DIR=$(HANDOFF) $(PYTHON_EXE) checks/handoff/gds.py > $(HANDOFF_SELFTEST)/gds.log 2>&1; \
	  grep "gds-check: self-test" $(HANDOFF_SELFTEST)/gds.log; grep -q "gds-check: self-test passed" $(HANDOFF_SELFTEST)/gds.log
	sed '0,/\.vccd1(/s//.vccd9(/' $(HANDOFF)/edc_power.v > $(HANDOFF_SELFTEST)/netlist/edc_power.v
	! CHECK_OUT=$(HANDOFF_SELFTEST)/netlist CHECK_NETLISTS=$(HANDOFF_SELFTEST)/netlist/edc_power.v yosys -q -c checks/handoff/netlist.tcl \
	  > $(HANDOFF_SELFTEST)/netlist.log 2>&1
	grep "does not have a port named 'vccd9'" $(HANDOFF_SELFTEST)/netlist.log
	for view in $(filter-out %/edc_func.sdc,$(HANDOFF_VIEWS)) $(HANDOFF)/edc_ss_100C_1v60.spef; do ln -s $$(realpath $$view) $(HANDOFF_SELFTEST)/views/; done
	sed 's/^\(set core_edge_pin .get_pins {\)/\1missing_/' $(HANDOFF)/edc_func.sdc > $(HANDOFF_SELFTEST)/views/edc_func.sdc
	-CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 HANDOFF_DIR=$(HANDOFF_SELFTEST)/views KIT_DIR=$(KIT) \
	  sta -no_init -exit checks/handoff/views.tcl > $(HANDOFF_SELFTEST)/views.log 2>&1
	! ($(call HANDOFF_SCAN_LOG,$(HANDOFF_SELFTEST)/views.log)) && ! grep -q "views-check: .* all checks passed" $(HANDOFF_SELFTEST)/views.log
	@echo "handoff: self-test passed, each damaged view failed its read-back"

# Write the pin, clock, port timing and scan tables of doc/integration.rst from the hand-off
handoff-doc: $(HANDOFF_CHECK)/ports.tsv
	python3 flow/integration_tables.py --handoff $(HANDOFF) --ports $(HANDOFF_CHECK)/ports.tsv --chains $(FLOW)/scan_chains.tsv \
	  --def $(FLOW)/final/edc.def --doc doc/integration.rst
