# Listed misses

.PHONY: known-misses known-misses-selftest

MISSES_OUT ?= build/misses
RUN_MISSES = python3 tests/misses/run_misses.py --out $(MISSES_OUT) --jobs 4

# Each case runs alone in the stress test and must fail with exactly these errors, in
# this order, while signoff/pending lists it as known_miss_CASE:
#   one_row      the model flags a chip on a strip of one row as reaching the open last line
MISSES = \
  --miss one_row \
    "record 2 of source 2 differs: got 744e9d18a2a7a2a7_1000000200400606 (type 1 scan 0 line 32) expected 744e9d18a2a7a2a7_100000020040060e (type 1 scan 0 line 32)"

known-misses:
	$(RUN_MISSES) $(MISSES)

# A pending file without the rows, an error that is never printed and a case that
# passes must each be refused
known-misses-selftest:
	$(RUN_MISSES) --selftest shifted_lines $(MISSES)
