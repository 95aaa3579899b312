# release 1.1 as an ECO on the routed layout of release 1.0: the patches of
# eco/series applied to a copy of the sources, the copy synthesized, and the
# change made on the 1.0 database

ECO_WORK = $(CURDIR)/build/eco
ECO_SRC = build/eco/src
ECO_FLOW = $(ECO_WORK)/flow
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f

.PHONY: eco-src eco-synth
eco-src:
	python3 eco/copy.py eco/series $(ECO_SRC)

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_LIST) FLOW_WORK=$(ECO_FLOW)

# the own RTL checks on the patched copy, with the copy's testbench, cases and
# bench runs
ECO_RTL_CHECKS = RTL_LIST=$(ECO_RTL_LIST) TESTBENCH=$(ECO_SRC)/tb TEST_CASES=$(ECO_SRC)/tests/cases \
  DESIGN_JSON=$(ECO_SRC)/design.json XPROP_WORK=$(ECO_WORK)/xprop LATENCY_WORK=$(ECO_WORK)/latency

.PHONY: eco-check-rtl
eco-check-rtl: eco-src
	$(MAKE) --no-print-directory check-xprop check-latency $(ECO_RTL_CHECKS)
