# Spare-cell pool and revision ties of the routed block

.PHONY: check-spares check-spares-selftest

FLOW ?= build/flow
KIT ?= build/kit
PYTHON ?= python3
SPARES_DEF ?= $(FLOW)/final/edc.def
CHECK_SPARES = $(PYTHON) checks/spares/check.py --def $(SPARES_DEF) --lef $(KIT)/sky130_fd_sc_hd.lef \
  --settings flow/settings.tcl --groups $(FLOW)/spares/groups.tsv

# Groups, reach from the registers, ties and open outputs, with a table of groups and distances
#
# Neither target depends on the DEF, so that a check never starts the layout flow.
check-spares:
	$(CHECK_SPARES) --table $(FLOW)/spares/check.tsv

# Remove groups and a revision tie, untie an input, overload a tie cell, use an output and
# clock a spare flop, and see each fail
check-spares-selftest:
	$(CHECK_SPARES) --selftest
