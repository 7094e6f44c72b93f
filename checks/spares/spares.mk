# Spare-cell pool and revision ties of the routed block

.PHONY: check-spares check-spares-selftest

FLOW ?= build/flow
KIT ?= build/kit
PYTHON ?= python3
SPARES_DEF ?= $(FLOW)/final/edc.def
SPARES_GROUPS ?= $(FLOW)/spares/groups.tsv
SPARES_RTL ?= rtl/reg_file.sv

# A change in metal gives its table of the gates placed on spares, the patched register file
# and the site search's groups of the release that it changes. Its table of groups and
# distances goes beside the change's table, to keep the release's own.
SPARES_USED ?=
SPARES_TABLE ?= $(if $(SPARES_USED),$(dir $(SPARES_USED))spares/check.tsv,$(FLOW)/spares/check.tsv)
CHECK_SPARES = $(PYTHON) checks/spares/check.py --def $(SPARES_DEF) --lef $(KIT)/sky130_fd_sc_hd.lef \
  --settings flow/settings.tcl --groups $(SPARES_GROUPS) --rtl $(SPARES_RTL) $(if $(SPARES_USED),--used $(SPARES_USED))

# Groups, reach from the registers, ties and open outputs, with a table of groups and distances,
# and on a changed layout the spares in use against the change's table
#
# Neither target depends on the DEF, so that a check never starts the layout flow.
check-spares:
	$(CHECK_SPARES) --table $(SPARES_TABLE)

# Remove groups and a revision tie, untie an input, overload a tie cell, use an output and
# clock a spare flop, and on a changed layout list a free spare in the table and leave out a
# used one, and see each fail
check-spares-selftest:
	$(CHECK_SPARES) --selftest

# Cell area over row area in the street between SRAM rows R2 and R3, after placement and
# after the tree
.PHONY: street-fill
street-fill:
	python3 checks/spares/street_fill.py --lef $(KIT)/sky130_fd_sc_hd.lef placed=$(FLOW)/5_place.def tree=$(FLOW)/6_cts.def
