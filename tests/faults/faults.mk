# Faults that the tests must catch

.PHONY: test-faults

FAULTS_OUT ?= build/test-faults
FAULT_STRESS = +test=stress +stress_case=strips,split_crack,cross_cracks,many_parts
RUN_FAULT = python3 tests/faults/run_fault.py --out $(FAULTS_OUT) --simulator "$(SIMULATE_FOUR_STATE)"

# Each fault is applied to a copy of the RTL in $(FAULTS_OUT)/NAME, and each run that
# should catch it must fail with its own message:
#   strip_waits  the processor goes on with the follower instead of cutting its strip
#   input_stall  pix_tready stays low while the last beat of a line is split
#   walk_state   the step sequencer keeps running through rst_n in the middle of a walk
#   forecast_clamp  a forecast above 8191 wraps to 13 bits instead of being held at 8191
#   lost_count   the count of dropped records stops at 63
#   corner_context  the search starts a line at word 0 and clears the context left of it
#   short_behind  a short line that ends right behind a good line drops the good line's edge
test-faults:
	$(RUN_FAULT) --fault strip_waits --run "$(FAULT_STRESS)" --expect "no saturated record by cycle"
	$(RUN_FAULT) --fault input_stall --run "$(FAULT_STRESS)" --expect "cycles in a row with a beat offered"
	$(RUN_FAULT) --fault walk_state --run "+test=core_reset" --expect "records of source 2 missing" \
	  --run four-state --expect "walk scan after rst_n"
	$(RUN_FAULT) --fault forecast_clamp --run "$(FAULT_STRESS)" --expect "records of source 2 missing"
	$(RUN_FAULT) --fault lost_count --run "+test=queue" --expect "lost records count 63,"
	$(RUN_FAULT) --fault corner_context --run "+test=scans" \
	  --expect "got 6d0eb20f686b68ac_100000030302fb03 (type 1 scan 0 line 48) expected 6d0eb20f6c6d68ac_10000002d3c30103"
	$(RUN_FAULT) --fault short_behind --run "+test=scans" \
	  --expect "records of source 1 missing, first 7d00000000000000_30000000e0040640 (type 3 scan 0 line 14)"
