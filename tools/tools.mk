# Tool commands for the Makefile

# Synthesis: gatesyn with the project's script
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one laypnr session per stage script, with its log checked
LAYOUT = tclsh tools/layout.tcl

# Equivalence: reference and job for eqcheck
REFERENCE = gatesyn ref --threads 8
EQUIVALENCE = eqcheck --config

# Write the reference of the RTL without the scan outputs, which the RTL ties low
$(FLOW)/equiv/in/reference.v: $(FLOW)/synth/edc.v
	@mkdir -p $(dir $@)
	$(REFERENCE) --top $(TOP) --remove-port scan_out \
	  --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --lib $(KIT)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --lib $(KIT)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	  --findings $(FLOW)/equiv/in/findings.txt -o $@ $(RTL_FILES)

# Prove a netlist equal to the RTL, in the real folder, with the inputs one folder below
equiv: $(FLOW)/equiv/in/reference.v $(EQUIV_NETLIST)
	@mkdir -p $(FLOW)/equiv/in
	tclsh tools/equiv_job.tcl $(EQUIV_NETLIST) $(FLOW)/equiv $(KIT) $(TOP) $(FLOW)/synth/stages
	cd $(realpath $(FLOW)/equiv) && $(EQUIVALENCE) job.yaml

.PHONY: equiv

# Simulation in four states, for the reset check
SIMULATE_FOUR_STATE = poppy sim --timescale 1ns/1ps --seed 1

# Simulation in four states to the end of a window, with one scope's activity over it
# (arguments: SAIF SCOPE FROM_NS TO_NS, then sources and plusargs)
SIMULATE_WINDOW = sh tools/simulate_window.sh

# Wire estimates by the kit's extraction rules, and the draft route of the global-route
# checkpoint, sourced by the global-route stage
export ESTIMATE_HOOK := tools/estimate_rules.tcl

# Options of the layout tool's own, sourced by every layout stage
export LAYOUT_OPTIONS_HOOK := tools/layout_options.tcl

# Trials, metal-only routing and wiring checks of the layout tool's own, sourced by the
# change stages in metal
export CHANGE_OPTIONS_HOOK := tools/change_options.tcl
