# release 1.1 as an ECO on the routed layout of release 1.0: the patches of
# eco/series applied to a copy of the sources, the copy synthesized, and the
# change made on the 1.0 database

ECO_WORK = $(CURDIR)/build/eco
ECO_SRC = build/eco/src
ECO_FLOW = $(ECO_WORK)/flow
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f

.PHONY: eco-src eco-synth eco-latency
eco-src:
	python3 eco/copy.py eco/series $(ECO_SRC)

# the bench runs of the copy with the probes inside the design, as check-latency
eco-latency: eco-src
	$(MAKE) --no-print-directory check-latency RTL_LIST=$(ECO_RTL_LIST) SIM_INCLUDE=$(ECO_SRC)/tb \
	  LATENCY_BENCH=$(ECO_SRC)/tb LATENCY_DESIGN=$(ECO_SRC)/design.json LATENCY_WORK=build/eco/latency

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_LIST) FLOW_WORK=$(ECO_FLOW)
