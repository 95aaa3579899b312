# the 1.25 GHz grade: the sources of release 1.1 with the patches of
# grade/series, hardened again at 800 ps in the outline and pins of 1.0

GRADE_WORK = $(CURDIR)/build/grade
GRADE_SRC = build/grade/src
GRADE_FLOW = $(GRADE_WORK)/flow
GRADE_RESULTS = $(GRADE_FLOW)/results/$(PLATFORM)/$(DESIGN)/base
GRADE_DEF = $(GRADE_FLOW)/final/$(DESIGN).def
GRADE_VARS = RTL_LIST=$(GRADE_SRC)/rtl/files.f FLOW_WORK=$(GRADE_FLOW) LAYOUT_CONFIG=flow/config_1250mhz.mk CORE_PERIOD_PS=800 \
  EXTRA_FLOORPLAN_SCRIPTS=flow/port_buffers.tcl \
  PLACED_PICTURE=doc/osem_engine_1250mhz_placed.png LAYOUT_PICTURE=doc/osem_engine_1250mhz_layout.png

.PHONY: grade-src grade-synth grade-place grade-cts grade-route grade
grade-src:
	python3 eco/copy.py grade/series $(GRADE_SRC)

grade-synth: grade-src
	$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-place: grade-src
	$(MAKE) --no-print-directory place $(GRADE_VARS)

grade-cts: grade-src
	$(MAKE) --no-print-directory cts $(GRADE_VARS)

grade-route: grade-src
	$(MAKE) --no-print-directory route $(GRADE_VARS)

grade: grade-src
	$(MAKE) --no-print-directory final $(GRADE_VARS)

# the own RTL checks on the grade's copy, with its testbench, cases and bench
# runs at the period of its design description
GRADE_RTL_CHECKS = RTL_LIST=$(GRADE_SRC)/rtl/files.f TESTBENCH=$(GRADE_SRC)/tb TEST_CASES=$(GRADE_SRC)/tests/cases \
  DESIGN_JSON=$(GRADE_SRC)/design.json XPROP_WORK=$(GRADE_WORK)/xprop LATENCY_WORK=$(GRADE_WORK)/latency

.PHONY: grade-check-rtl grade-checks grade-lef-pins grade-signoff
grade-check-rtl: grade-src
	$(MAKE) --no-print-directory check-xprop check-latency $(GRADE_RTL_CHECKS)

# the own checks on the grade's final layout
grade-checks: grade
	$(MAKE) --no-print-directory check-floorplan check-slvt CHECK_DEF=$(GRADE_DEF) $(GRADE_VARS)
	$(MAKE) --no-print-directory check-clocks CLOCK_DATABASE=$(GRADE_RESULTS)/6_final.odb $(GRADE_VARS)
	$(MAKE) --no-print-directory check-scan SCAN_DATABASE=$(GRADE_RESULTS)/6_final.odb SCAN_WORK=build/grade/scan $(GRADE_VARS)

# the grade's abstract has the pins of release 1.0, layer, shape and order;
# 1.0's abstract is made first from 1.0's final layout where it is missing
grade-lef-pins: $(BASE_VIEW_LEF)
	python3 flow/lef_pins.py $(BASE_VIEW_LEF) build/views_1250mhz/lef/$(DESIGN).lef

# the sign-off command holds the grade to 1.0's final layout ([frozen] start),
# so that layout is a prerequisite
grade-signoff: grade final
	$(MAKE) --no-print-directory grade-checks grade-check-rtl grade-check-crossing grade-check-crossing-fast-cfg grade-check-crossing-faults
	$(MAKE) --no-print-directory equivalence-grade equivalence-grade-fault
	signoff run signoff/osem_engine_1250mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views VIEWS_OF=1250mhz
	$(MAKE) --no-print-directory grade-lef-pins
