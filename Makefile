include tools/tools.mk
include tools/simulation.mk
include flow/cells.mk

DESIGN = osem_engine
PLATFORM = asap7
THREADS = 8

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LIST) 2>/dev/null)
SDC = constraints/osem_engine.sdc
PARAMETERS = UPDATERS=2

FLOW_WORK = $(CURDIR)/build/flow

# the layout settings; the 1.25 GHz grade names its own file, which includes
# this one
LAYOUT_CONFIG = flow/config.mk
LAYOUT_SETTINGS = $(addprefix --settings ,$(sort flow/config.mk $(LAYOUT_CONFIG)))

# VIEWS_OF=eco1 points the hand-off views at the ECO of release 1.1,
# VIEWS_OF=1250mhz at the 1.25 GHz grade and VIEWS_OF=lp at the low-power
# build; it is
# set here, ahead of the rules, whose targets are expanded as they are read
ifeq ($(VIEWS_OF),eco1)
FLOW_WORK = $(CURDIR)/build/eco/flow
endif
ifeq ($(VIEWS_OF),1250mhz)
FLOW_WORK = $(CURDIR)/build/grade/flow
export CORE_PERIOD_PS = 800
endif
ifeq ($(VIEWS_OF),lp)
FLOW_WORK = $(CURDIR)/build/lp/flow
endif
FLOW_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/base
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
SYNTH_CONSTRAINTS = $(FLOW_RESULTS)/1_2_yosys.sdc
SYNTH_REPORTS = $(FLOW_REPORTS)/synth

corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
SLOW_LIBS = $(call corner_libs,SS) $(DRIVER_LIB_SLOW) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(DRIVER_LIB_FAST) $(MACRO_LIBS)
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(DRIVER_LIB_SLOW) $(MACRO_LIBS)

# the flow stages; the stage stamps below decide when the synthesis results
# and the project's scripts have changed, so the stock flow takes them as
# they are. Its check-klayout target is phony and would redo the GDS merge on
# every call. Its rules make some results as side files of others, so it
# runs one job at a time whatever -j this make has.
FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS) \
  $(addprefix -o ,$(SYNTH_NETLIST) $(SYNTH_CONSTRAINTS) $(abspath $(LAYOUT_SCRIPTS))) -o check-klayout

.PHONY: synth floorplan place place-report check-place cts check-clocks route final layout-picture check-floorplan picture clean
.PHONY: check-xprop check-scan check-slvt

synth: $(SYNTH_NETLIST)

# stage keys: a stamp holds one hash line for each input of its stage, the
# stamp of the stage before among them. A stage is redone only when its
# stamp changes, and the results of a changed layout stage are removed with
# those of every stage after it, so file dates play no part.
STAGE_KEY = python3 flow/stage_key.py
FORCE:

# $(call update-stamp,KEY ARGUMENTS,RESULTS)
define update-stamp
@mkdir -p $(@D)
@$(STAGE_KEY) $(addprefix --after ,$(filter %.stamp,$^)) $(1) > $@.new || { rm -f $@.new; exit 1; }
@if cmp -s $@.new $@; then rm $@.new; else \
  echo "$(basename $(@F)) key changed: $$(cat $@ 2>/dev/null | diff - $@.new | sed -n 's/^> [0-9a-f]*  //p' | tr '\n' ' ')"; \
  rm -f $(2); mv $@.new $@; fi
endef

# the files that the SDC sources are keyed with it
SDC_SOURCES = $(shell sed -n 's/^\s*source\s\+//p' $(SDC))
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SDC) $(SDC_SOURCES) $(SYNTH_SCRIPT) flow/cells.mk

$(FLOW_RESULTS)/synth.stamp: FORCE
	$(call update-stamp,--value DESIGN=$(DESIGN) --value "PARAMETERS=$(PARAMETERS)" $(if $(CORE_PERIOD_PS),--value CORE_PERIOD_PS=$(CORE_PERIOD_PS)) $(SYNTH_INPUTS))

# a netlist left by a failed run is removed, because it would look newer
# than the stamp
$(SYNTH_NETLIST): $(FLOW_RESULTS)/synth.stamp
	mkdir -p $(FLOW_RESULTS) $(SYNTH_REPORTS)
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_PARAMETERS=$(PARAMETERS) \
	SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC) SDC_FREE_SCAN=1 \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_RUN) > $(SYNTH_REPORTS)/synth.log 2>&1 || (rm -f $@; tail -30 $(SYNTH_REPORTS)/synth.log; exit 1)
	cp $(SDC) $(SYNTH_CONSTRAINTS)
	mkdir -p $(FLOW_WORK)/synth
	cp $(SYNTH_NETLIST) $(FLOW_WORK)/synth/$(DESIGN).v
	grep -E 'FLOW-04[012]' $(SYNTH_REPORTS)/synth.log || true

# layout scripts by stage. The floorplan step reads the router's layer
# settings (FASTROUTE_TCL) into the database, so they count for the floorplan
# and routing has no script of its own.
FLOORPLAN_SCRIPTS = $(addprefix flow/,cells.mk outline.tcl columns.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl global_route.tcl) $(SDC) \
  $(EXTRA_FLOORPLAN_SCRIPTS)
CTS_SCRIPTS = flow/cts_pre.tcl flow/clock_trunk.tcl flow/clock_trim.tcl flow/cts_post.tcl $(CLOCK_TRUNK_LAYER_HOOK)
ROUTE_SCRIPTS =
FINAL_SCRIPTS = flow/layer_rc.tcl
LAYOUT_SCRIPTS = $(FLOORPLAN_SCRIPTS) $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS)

# settings of flow/config.mk by the first stage that reads them; every line
# not named here counts for the floorplan, the repair margins among them,
# because the floorplan step already repairs setup
CTS_SETTINGS = OSEM_SDC PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS CLOCK_%
ROUTE_SETTINGS = ROUTING_THREADS
FINAL_SETTINGS = PRE_FINAL_REPORT_TCL

$(FLOW_RESULTS)/floorplan.stamp: $(FLOW_RESULTS)/synth.stamp FORCE
	$(call update-stamp,$(LAYOUT_SETTINGS) --except "$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(FINAL_SETTINGS)" $(FLOORPLAN_SCRIPTS),$(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*)

$(FLOW_RESULTS)/cts.stamp: $(FLOW_RESULTS)/floorplan.stamp FORCE
	$(call update-stamp,$(LAYOUT_SETTINGS) --only "$(CTS_SETTINGS)" $(CTS_SCRIPTS),$(FLOW_RESULTS)/[4-6]_*)

$(FLOW_RESULTS)/route.stamp: $(FLOW_RESULTS)/cts.stamp FORCE
	$(call update-stamp,$(LAYOUT_SETTINGS) --only "$(ROUTE_SETTINGS)" $(ROUTE_SCRIPTS),$(FLOW_RESULTS)/[56]_*)

$(FLOW_RESULTS)/final.stamp: $(FLOW_RESULTS)/route.stamp FORCE
	$(call update-stamp,$(LAYOUT_SETTINGS) --only "$(FINAL_SETTINGS)" $(FINAL_SCRIPTS),$(FLOW_RESULTS)/6_*)

floorplan: synth $(FLOW_RESULTS)/floorplan.stamp
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place
	$(MAKE) --no-print-directory $(FLOW_WORK)/place/$(DESIGN).def picture check-floorplan place-report check-place

# unconstrained endpoints or inputs, an illegal or loose macro, or a floating
# supply pin stop the flow here
check-place:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_place_check

place-report:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(DEF_WRITER) $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_WORK)/place/$(DESIGN).def: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(dir $@)
	cp $< $@

PLACED_PICTURE = doc/osem_engine_placed.png
LAYOUT_PICTURE = doc/osem_engine_layout.png
picture: $(FLOW_RESULTS)/3_place.def
	mkdir -p doc
	LAYOUT_DEF=$< PICTURE=$(CURDIR)/$(PLACED_PICTURE) \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	$(VIEWER) flow/picture.tcl

# the placed design against the floorplan and scan targets; CHECK_DEF
# names another layout to hold to them
CHECK_DEF ?= $(FLOW_WORK)/place/$(DESIGN).def
check-floorplan: $(CHECK_DEF)
	LAYOUT_DEF=$(CHECK_DEF) FLOW_CONFIG="$(sort flow/config.mk $(LAYOUT_CONFIG))" OUTLINE_RECORD=$(FLOW_REPORTS)/floorplan_outline.txt \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	$(CHECKER) flow/check_floorplan.tcl

# SLVT share of the standard cells and utilization, from the same layout
SLVT_LIMIT = 28
check-slvt: $(CHECK_DEF)
	LAYOUT_DEF=$(CHECK_DEF) SLVT_LIMIT=$(SLVT_LIMIT) \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	$(CHECKER) flow/check_cells.tcl

# simulations of the project's own checks
SIM_SEED ?= 1
SIM_THREADS = 4
SIM_TIMEOUT = 900

# TESTBENCH names another testbench folder, TEST_CASES and DESIGN_JSON the
# cases and the bench runs that go with it
TESTBENCH = tb
TEST_CASES = tests/cases
DESIGN_JSON = design.json
SIM_INCLUDE = $(TESTBENCH)
MACRO_MODELS = $(TESTBENCH)/models/fakeram_256x64.sv $(TESTBENCH)/models/fakeram7_64x256.sv

# control outputs known in every cycle after reset, on the RTL
XPROP_WORK = build/xprop
check-xprop:
	@[ -n "$(RTL_FILES)" ] || { echo "check-xprop: no RTL files in $(RTL_LIST)"; exit 1; }
	mkdir -p $(XPROP_WORK)
	timeout $(SIM_TIMEOUT) $(call simulate,xprop_tb,$(RTL_FILES) $(MACRO_MODELS) $(TESTBENCH)/models/ICGx2_ASAP7_75t_L.sv $(TESTBENCH)/xprop_tb.sv,,$(SIM_SEED)) \
	  > $(XPROP_WORK)/sim.log 2>&1; status=$$?; grep '^xprop' $(XPROP_WORK)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^xprop: pass' $(XPROP_WORK)/sim.log || \
	  { grep -v '^xprop' $(XPROP_WORK)/sim.log | tail -5; echo "check-xprop: failed (exit $$status)"; exit 1; }

# the reset_core run with its case of a core reset against a format error's
# status copy in flight, and the probe that counts such copies
RESET_FORMAT_WORK = build/reset_format
.PHONY: check-reset-format
check-reset-format:
	@[ -n "$(RTL_FILES)" ] || { echo "check-reset-format: no RTL files in $(RTL_LIST)"; exit 1; }
	mkdir -p $(RESET_FORMAT_WORK)
	timeout $(SIM_TIMEOUT) $(call simulate,osem_engine_tb,$(RTL_FILES) $(MACRO_MODELS) $(TESTBENCH)/models/ICGx2_ASAP7_75t_L.sv $(TESTBENCH)/osem_engine_tb.sv,-DOSEM_PROBES +cases=$(TEST_CASES) +test=reset_core +reset_format,6) \
	  > $(RESET_FORMAT_WORK)/sim.log 2>&1; status=$$?; grep -e '^FIGURE reset_format' -e '^BENCH' $(RESET_FORMAT_WORK)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(RESET_FORMAT_WORK)/sim.log && grep -q '^FIGURE reset_format_in_flight' $(RESET_FORMAT_WORK)/sim.log || \
	  { grep -v -e '^FIGURE' -e '^reset format trial' $(RESET_FORMAT_WORK)/sim.log | tail -5; echo "check-reset-format: failed (exit $$status), see $(RESET_FORMAT_WORK)/sim.log"; exit 1; }

# scan shift through every chain of a placed netlist; SCAN_NETLIST names
# another netlist, SCAN_DATABASE another layout
SCAN_WORK = build/scan
SCAN_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SCAN_WORK)/$(DESIGN).v
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# written anew on every run, because SCAN_DATABASE may name an older layout
.PHONY: $(SCAN_WORK)/$(DESIGN).v
$(SCAN_WORK)/$(DESIGN).v: $(SCAN_DATABASE)
	mkdir -p $(SCAN_WORK)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(NETLIST_WRITER) flow/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 \
	  || { cat $(SCAN_WORK)/netlist.log; exit 1; }

# The platform models only its RVT cells, so copies renamed for the LVT and
# SLVT cells, the clock gate among them, are made under build/.
$(SCAN_WORK)/cells.stamp: $(CELL_MODELS)
	@[ -n "$(CELL_MODELS)" ] || { echo "check-scan: no cell models in the platform"; exit 1; }
	rm -rf $(SCAN_WORK)/cells
	mkdir -p $(SCAN_WORK)/cells
	for flavour in L SL; do for model in $(CELL_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_WORK)/cells/$$(basename $$model .v)_$$flavour.v; \
	done; done
	touch $@

check-scan: $(SCAN_NETLIST) $(SCAN_WORK)/cells.stamp
	python3 tb/scan_chains.py $(SCAN_NETLIST) $(SCAN_WORK)/chains.args
	timeout $(SIM_TIMEOUT) $(call simulate_netlist,scan_tb,$(SCAN_WORK)/cells/*.v $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_tb.sv,$$(cat $(SCAN_WORK)/chains.args),$(SIM_SEED)) \
	  > $(SCAN_WORK)/sim.log 2>&1; status=$$?; grep '^scan' $(SCAN_WORK)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^scan: pass' $(SCAN_WORK)/sim.log || \
	  { grep -v '^scan' $(SCAN_WORK)/sim.log | tail -5; echo "check-scan: failed (exit $$status)"; exit 1; }

cts: place $(FLOW_RESULTS)/cts.stamp
	$(FLOW) cts
	$(MAKE) --no-print-directory check-clocks

# the clock targets of the specification at every flop, clock gate and SRAM
# clock pin, in both modes at both corners. A routed layout is timed on the
# SPEF of each corner, which is made first for the final layout, a placed one
# on estimates. CLOCK_LIMITS gives insertion delay and skew in ps,
# CLOCK_DATABASE another layout, CLOCK_SPEF_DIR other SPEF files.
CLOCK_LIMITS ?= 350 80
CLOCK_DATABASE ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF_DIR ?= $(SPEF_DIR)
check-clocks: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(abspath $(CLOCK_DATABASE))),spef)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  output=$$(MODE=$$mode SDC_FREE_SCAN=0 CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	    CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(DESIGN)_$$corner.spef \
	    CLOCK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl OSEM_SDC=$(CURDIR)/$(SDC) \
	    $(CHECK_RUNNER) flow/check_clocks.tcl 2>&1) || status=1; \
	  echo "$$output" | grep '^clocks' || echo "$$output" | tail -5; \
	done; done; \
	[ $$status -eq 0 ] || { echo "check-clocks: a clock misses its limits or could not be timed"; exit 1; }

# parasitics of the final layout, one SPEF a corner, also handed on as views.
# ASAP7 ships one rules file with a single model and no max or min RC set,
# so both corners extract model 0 and their SPEF files are equal; the corners
# differ only in their Liberty. The extraction runs in OpenROAD on the final
# DEF, whose result is the one that sign-off times (see tools/README.rst).
SPEF_DIR = $(FLOW_WORK)/final
SPEF_FILES = $(SPEF_DIR)/$(DESIGN)_slow.spef $(SPEF_DIR)/$(DESIGN)_fast.spef
EXTRACT_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
EXTRACT_MODEL_slow = 0
EXTRACT_MODEL_fast = 0
EXTRACT_THREADS = 4
.PHONY: spef
spef: $(SPEF_FILES)

# This rule is the only one that writes a layout's SPEF, and the views and
# the clock check depend on its file. Separate make runs (make views beside
# make check-clocks) would each start it, so the extraction holds a lock,
# looks again once it has it, and writes under another name first.
$(SPEF_DIR)/$(DESIGN)_%.spef: $(FLOW_WORK)/final/$(DESIGN).def flow/extract.tcl
	mkdir -p $(SPEF_DIR)
	flock $(SPEF_DIR)/extract_$*.lock sh -c '[ $@ -nt $< ] && [ $@ -nt flow/extract.tcl ] && { echo "$@ made by another run"; exit 0; }; \
	EXTRACT_DEF=$< EXTRACT_CORNER=$* EXTRACT_MODEL=$(EXTRACT_MODEL_$*) EXTRACT_RULES=$(EXTRACT_RULES) \
	EXTRACT_SPEF=$@.part EXTRACT_THREADS=$(EXTRACT_THREADS) EXTRACT_PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	$(CHECKER) flow/extract.tcl > $(SPEF_DIR)/extract_$*.log 2>&1 && mv $@.part $@' \
	  || { rm -f $@ $@.part; tail -20 $(SPEF_DIR)/extract_$*.log; exit 1; }

# detailed routing starts only on a global route without overflow
route: cts $(FLOW_RESULTS)/route.stamp
	$(FLOW) grt
	$(FLOW) route

final: route $(FLOW_RESULTS)/final.stamp
	$(FLOW) finish
	mkdir -p $(FLOW_WORK)/final
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final/$(DESIGN).def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/final/$(DESIGN).v
	$(MAKE) --no-print-directory layout-picture

layout-picture: $(FLOW_WORK)/final/$(DESIGN).def
	LAYOUT_DEF=$< PICTURE=$(CURDIR)/$(LAYOUT_PICTURE) \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	$(VIEWER) flow/picture.tcl

# the whole sign-off: the flow from the RTL to GDS, the project's own checks
# on the final layout and netlist, the sign-off command and the views, then
# the same for the ECO of release 1.1 on that layout, for the 1.25 GHz
# grade and for the low-power build. The ECO, the grade and the build are
# held to release 1.0's final layout and abstract, so the four levels run one
# after the other, each as one job whatever -j is given (the views take
# VIEW_JOBS), as every release run was made.
FINAL_DEF = $(FLOW_WORK)/final/$(DESIGN).def
SIGNOFF_ARGS =
SIGNOFF_JOBS = 4
.PHONY: signoff signoff-base
signoff:
	$(MAKE) --no-print-directory -j 1 signoff-base
	$(MAKE) --no-print-directory -j 1 eco-signoff
	$(MAKE) --no-print-directory -j 1 grade-signoff
	$(MAKE) --no-print-directory -j 1 lp-signoff

signoff-base: final
	$(MAKE) --no-print-directory check-floorplan check-slvt CHECK_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory check-clocks CLOCK_DATABASE=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-scan SCAN_DATABASE=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-xprop check-latency
	signoff run signoff/osem_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views

clean:
	rm -rf $(FLOW_WORK)
include tools/equivalence.mk

# continuous integration: the model's self-test, then five parts side by
# side, each on TEST_THREADS threads and printed whole when it ends:
#  - the sign-off command's lock, design, testbench, coverage and mutation
#    checks on the RTL
#  - release 1.0 through placement with its own checks, equivalence of the
#    placed netlist and a difference found in a copy with one gate changed,
#    and the sign-off command's early run on the placed layout
#  - the patched copy of release 1.1: lock, design and testbench checks, the
#    own RTL checks, the crossing bench at both cfg_clk periods with its
#    faults, and the checks of the port and link mends on copies without them
#  - the 1.25 GHz grade: lock, design and testbench checks, the crossing
#    bench at both cfg_clk periods and the early run on its own placed layout
#  - the low-power build: the same as the grade, with the clock gate activity
#    check and the spare cell check on its placed layout, each with its fault
TEST_JOBS = 5
TEST_THREADS = 4
TEST_PARTS = test-function test-base test-eco test-grade test-lp
.PHONY: test $(TEST_PARTS)
test:
	python3 model/selftest.py
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target $(TEST_PARTS) THREADS=$(TEST_THREADS)

test-function:
	signoff run signoff/osem_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j $(THREADS)

test-base:
	$(MAKE) --no-print-directory -j 1 place
	$(MAKE) --no-print-directory -j 1 equivalence equivalence-fault
	$(MAKE) --no-print-directory -j 1 check-slvt check-scan check-xprop check-latency
	signoff run signoff/osem_engine.toml --early $(FLOW_WORK)/place/$(DESIGN).def -j $(THREADS)

test-eco:
	$(MAKE) --no-print-directory -j 1 eco-src
	signoff run signoff/osem_engine_eco1.toml --only lock,design,bench --out build/signoff/ci_eco -j $(THREADS)
	$(MAKE) --no-print-directory -j 1 eco-check-rtl eco-check-crossing eco-check-crossing-faults eco-check-ports-unmended \
	  eco-check-link-unmended eco-check-crossing-fast-cfg

test-grade:
	$(MAKE) --no-print-directory -j 1 grade-src
	$(MAKE) --no-print-directory -j 1 grade-check-crossing grade-check-crossing-fast-cfg
	signoff run signoff/osem_engine_1250mhz.toml --only lock,design,bench --out build/signoff/ci_grade -j $(THREADS)
	$(MAKE) --no-print-directory -j 1 grade-place
	signoff run signoff/osem_engine_1250mhz.toml --early $(GRADE_FLOW)/place/$(DESIGN).def -j $(THREADS)

test-lp:
	$(MAKE) --no-print-directory -j 1 lp-src
	$(MAKE) --no-print-directory -j 1 lp-check-crossing lp-check-crossing-fast-cfg
	signoff run signoff/osem_engine_lp.toml --only lock,design,bench --out build/signoff/ci_lp -j $(THREADS)
	$(MAKE) --no-print-directory -j 1 check-gate-activity check-gate-activity-fault
	$(MAKE) --no-print-directory -j 1 lp-place
	$(MAKE) --no-print-directory -j 1 check-spares check-spares-fault SPARES_DEF=$(LP_FLOW)/place/$(DESIGN).def
	signoff run signoff/osem_engine_lp.toml --early $(LP_FLOW)/place/$(DESIGN).def -j $(THREADS)

include flow/views.mk
include flow/eco.mk
include flow/grade.mk
include flow/lp.mk
