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

.DEFAULT_GOAL := all

include tools/tools.mk
include checks/targets.mk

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

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(KIT)/cells.tcl constraints/func.sdc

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

# Layout stages, each with a checkpoint
floorplan: $(FLOW)/1_floorplan.odb
$(FLOW)/stamps/floorplan: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW)/synth/edc.v FORCE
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
$(FLOW)/stamps/place_global: flow/place_global.tcl $(FLOW_COMMON) $(FLOW)/3_pdn.odb FORCE
	$(stamp)
$(FLOW)/4_place_global.odb: $(FLOW)/stamps/place_global
	$(LAYOUT) place_global flow/place_global.tcl $(FLOW)/4_place_global.log

place: $(FLOW)/5_place.odb
$(FLOW)/stamps/place: flow/place_repair.tcl $(FLOW_COMMON) $(FLOW)/4_place_global.odb FORCE
	$(stamp)
$(FLOW)/5_place.odb: $(FLOW)/stamps/place
	$(LAYOUT) place flow/place_repair.tcl $(FLOW)/5_place.log

flow: place

# Placement picture
picture: $(FLOW)/5_place.png
$(FLOW)/5_place.png: $(FLOW)/5_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/5_place.def PICTURE_PNG=$@ openroad -no_init -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1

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
.PHONY: cts route_global route_detail eco final
PYTHON_EXE ?= python3
flow: final

cts: $(FLOW)/6_cts.odb
$(FLOW)/stamps/cts: flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW)/5_place.odb FORCE
	$(stamp)
$(FLOW)/6_cts.odb: $(FLOW)/stamps/cts
	$(LAYOUT) cts flow/cts.tcl $(FLOW)/6_cts.log

route_global: $(FLOW)/7_route_global.odb
$(FLOW)/stamps/route_global: flow/route_global.tcl $(FLOW_COMMON) $(FLOW)/6_cts.odb FORCE
	$(stamp)
$(FLOW)/7_route_global.odb: $(FLOW)/stamps/route_global
	$(LAYOUT) route_global flow/route_global.tcl $(FLOW)/7_route_global.log

route_detail: $(FLOW)/8_route_detail.odb
$(FLOW)/stamps/route_detail: flow/route_detail.tcl $(FLOW_COMMON) $(FLOW)/7_route_global.odb FORCE
	$(stamp)
$(FLOW)/8_route_detail.odb: $(FLOW)/stamps/route_detail
	$(LAYOUT) route_detail flow/route_detail.tcl $(FLOW)/8_route_detail.log

eco: $(FLOW)/8_eco.odb
$(FLOW)/stamps/eco: flow/eco.tcl $(FLOW_COMMON) $(FLOW)/8_route_detail.odb FORCE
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

# Hand-off views: block abstract, timing models at ss and ff, SPEF, each mode's SDC, netlists and GDS
#
# Each corner is written by a session of its own, which also writes one mode's SDC.
.PHONY: handoff
HANDOFF_VIEWS := $(FLOW)/handoff/edc_top_ss_100C_1v60.lib $(FLOW)/handoff/edc_top_ff_n40C_1v95.lib
handoff: $(HANDOFF_VIEWS)
signoff: handoff
$(FLOW)/stamps/handoff: flow/handoff.tcl constraints/func.sdc constraints/shift.sdc $(FLOW)/final/edc.def $(FLOW)/final/edc.gds FORCE
	$(stamp)
$(FLOW)/handoff/edc_top_ss_100C_1v60.lib: $(FLOW)/stamps/handoff
	HANDOFF_CORNER=slow $(LAYOUT) handoff_slow flow/handoff.tcl $(FLOW)/handoff_slow.log
$(FLOW)/handoff/edc_top_ff_n40C_1v95.lib: $(FLOW)/stamps/handoff $(FLOW)/handoff/edc_top_ss_100C_1v60.lib
	HANDOFF_CORNER=fast $(LAYOUT) handoff_fast flow/handoff.tcl $(FLOW)/handoff_fast.log
