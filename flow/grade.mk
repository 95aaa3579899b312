# the 1.25 GHz grade: the sources of release 1.1 with the patches of
# grade/series, hardened again at 800 ps in the outline and pins of 1.0

GRADE_WORK = $(CURDIR)/build/grade
GRADE_SRC = build/grade/src
GRADE_FLOW = $(GRADE_WORK)/flow
GRADE_RESULTS = $(GRADE_FLOW)/results/$(PLATFORM)/$(DESIGN)/base
GRADE_DEF = $(GRADE_FLOW)/final/$(DESIGN).def
GRADE_VARS = RTL_LIST=$(GRADE_SRC)/rtl/files.f FLOW_WORK=$(GRADE_FLOW) LAYOUT_CONFIG=flow/config_1250mhz.mk CORE_PERIOD_PS=800 \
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
