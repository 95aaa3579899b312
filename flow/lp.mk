# the low-power build: the sources of release 1.1 with the clock gates of
# lp/series, hardened again at 889 ps in the outline and pins of 1.0, with
# spare cells in its base

LP_WORK = $(CURDIR)/build/lp
LP_SRC = build/lp/src
LP_FLOW = $(LP_WORK)/flow
LP_RESULTS = $(LP_FLOW)/results/$(PLATFORM)/$(DESIGN)/base
LP_DEF = $(LP_FLOW)/final/$(DESIGN).def
LP_VARS = RTL_LIST=$(LP_SRC)/rtl/files.f FLOW_WORK=$(LP_FLOW) LAYOUT_CONFIG=flow/config_lp.mk \
  EXTRA_FLOORPLAN_SCRIPTS="flow/spare_cells.tcl flow/port_buffers.tcl" \
  PLACED_PICTURE=doc/osem_engine_lp_placed.png LAYOUT_PICTURE=doc/osem_engine_lp_layout.png

.PHONY: lp-src lp-synth lp-place lp-cts lp-route lp
lp-src:
	python3 eco/copy.py lp/series $(LP_SRC)

lp-synth: lp-src
	$(MAKE) --no-print-directory synth $(LP_VARS)

lp-place: lp-src
	$(MAKE) --no-print-directory place $(LP_VARS)

lp-cts: lp-src
	$(MAKE) --no-print-directory cts $(LP_VARS)

lp-route: lp-src
	$(MAKE) --no-print-directory route $(LP_VARS)

lp: lp-src
	$(MAKE) --no-print-directory final $(LP_VARS)

# own RTL checks on the build's copy, with its testbench, cases and bench runs
LP_RTL_CHECKS = RTL_LIST=$(LP_SRC)/rtl/files.f TESTBENCH=$(LP_SRC)/tb TEST_CASES=$(LP_SRC)/tests/cases \
  DESIGN_JSON=$(LP_SRC)/design.json XPROP_WORK=$(LP_WORK)/xprop LATENCY_WORK=$(LP_WORK)/latency

.PHONY: lp-check-rtl
lp-check-rtl: lp-src
	$(MAKE) --no-print-directory check-xprop check-latency $(LP_RTL_CHECKS)

# status crossing of the build's copy at 889 ps
LP_CROSSING = CROSSING_SRC=$(LP_SRC) CROSSING_WORK=build/lp/crossing/lp CROSSING_FAULT_WORK=build/lp/crossing

.PHONY: lp-check-crossing lp-check-crossing-faults
lp-check-crossing: lp-src
	@$(MAKE) --no-print-directory crossing-check $(LP_CROSSING)

lp-check-crossing-faults: lp-src
	@$(MAKE) --no-print-directory crossing-faults $(LP_CROSSING)

.PHONY: lp-check-crossing-fast-cfg
lp-check-crossing-fast-cfg: lp-src
	@$(MAKE) --no-print-directory crossing-check $(LP_CROSSING) CROSSING_ARGS='$(CROSSING_FAST_CFG)' CROSSING_WORK=build/lp/crossing/lp_fast_cfg

# the own checks on the build's final layout
.PHONY: lp-checks lp-lef-pins lp-signoff
lp-checks: lp
	$(MAKE) --no-print-directory check-floorplan check-slvt CHECK_DEF=$(LP_DEF) $(LP_VARS)
	$(MAKE) --no-print-directory check-clocks CLOCK_DATABASE=$(LP_RESULTS)/6_final.odb $(LP_VARS)
	$(MAKE) --no-print-directory check-scan SCAN_DATABASE=$(LP_RESULTS)/6_final.odb SCAN_WORK=build/lp/scan $(LP_VARS)
	$(MAKE) --no-print-directory check-spares check-spares-fault spare-list

# the build's abstract has the pins of release 1.0, layer, shape and order;
# 1.0's abstract is made first from 1.0's final layout where it is missing
lp-lef-pins: $(BASE_VIEW_LEF)
	python3 flow/lef_pins.py $(BASE_VIEW_LEF) build/views_lp/lef/$(DESIGN).lef

# the sign-off command holds the build to 1.0's final layout ([frozen] start),
# so that layout is a prerequisite
lp-signoff: lp final
	$(MAKE) --no-print-directory lp-checks lp-check-rtl lp-check-crossing lp-check-crossing-fast-cfg lp-check-crossing-faults
	$(MAKE) --no-print-directory check-gate-activity check-gate-activity-fault
	$(MAKE) --no-print-directory equivalence-lp-rtl equivalence-lp-rtl-fault equivalence-lp equivalence-lp-fault
	signoff run signoff/osem_engine_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views VIEWS_OF=lp
	$(MAKE) --no-print-directory lp-lef-pins

include flow/spares.mk
