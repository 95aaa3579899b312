# hand-off views of the routed block, each read back once; included at the
# end of the Makefile

.SECONDEXPANSION:

VIEWS = $(CURDIR)/build/views$(if $(VIEWS_OF),_$(VIEWS_OF))
VIEWS_WORK = $(VIEWS)/work
# release 1.0's abstract, whose pins the grade and the build keep
BASE_VIEW_LEF = $(CURDIR)/build/views/lef/$(DESIGN).lef
READBACK = $(VIEWS)/readback
VIEW_THREADS = 4
VIEW_JOBS = 3
VIEW_DATABASE = $(FLOW_RESULTS)/6_final.odb
VIEW_DEF = $(FLOW_WORK)/final/$(DESIGN).def
VIEW_SLOW_SPEF = $(FLOW_WORK)/final/$(DESIGN)_slow.spef
VIEW_FAST_SPEF = $(FLOW_WORK)/final/$(DESIGN)_fast.spef
VIEW_SIGNOFF_NAME = $(DESIGN)
VIEW_SIGNOFF_NAME_eco1 = $(DESIGN)-eco1
VIEW_SIGNOFF_NAME_1250mhz = $(DESIGN)_1250mhz
VIEW_SIGNOFF_NAME_lp = $(DESIGN)_lp
VIEW_SIGNOFF_REPORT = build/signoff/$(or $(VIEW_SIGNOFF_NAME_$(VIEWS_OF)),$(VIEW_SIGNOFF_NAME))/report.json
VIEW_MODEL_DIR_eco1 = build/eco/src/model
VIEW_MODEL_DIR_1250mhz = build/grade/src/model
VIEW_MODEL_DIR_lp = build/lp/src/model
VIEW_MODEL_DIR = $(or $(VIEW_MODEL_DIR_$(VIEWS_OF)),model)
VIEW_TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef
VIEW_CELL_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

# The timer passes no edge through a clock gate held open by case analysis
# while the gate's clock arc has a condition, which leaves every register
# behind a gate untimed in the shift mode. The views are timed with copies of
# the libraries in which that arc has none, as sign-off times the block.
VIEW_LIB_DIR = $(CURDIR)/build/view_libs
view_lib = $(if $(findstring _SEQ_,$(notdir $(1))),$(VIEW_LIB_DIR)/$(notdir $(1:.gz=)),$(1))
VIEW_SLOW_LIBS = $(foreach lib,$(SLOW_LIBS),$(call view_lib,$(lib)))
VIEW_FAST_LIBS = $(foreach lib,$(FAST_LIBS),$(call view_lib,$(lib)))
VIEW_LIB_COPIES = $(filter $(VIEW_LIB_DIR)/%,$(VIEW_SLOW_LIBS) $(VIEW_FAST_LIBS))

# VIEWS_RELEASE=1 makes a release set, which must hold the sign-off report
# of a passing release run
VIEWS_RELEASE ?= 0

VIEW_FILES = $(VIEWS)/gds/$(DESIGN).gds $(VIEWS)/lef/$(DESIGN).lef \
  $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/verilog/$(DESIGN)_pg.v \
  $(foreach model,$(VIEW_MODELS),$(VIEWS)/lib/$(DESIGN)_$(model).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(DESIGN)_$(mode).sdc) \
  $(VIEWS)/model/osem_model.py
READBACK_FILES = gds lef netlist spef model signoff \
  $(foreach model,$(VIEW_MODELS),liberty_$(model)) $(foreach mode,$(VIEW_MODES),sdc_$(mode))

view_env = VIEW_THREADS=$(VIEW_THREADS) VIEW_CELL=$(DESIGN) TECH_LEF=$(VIEW_TECH_LEF) CELL_LEFS="$(VIEW_CELL_LEFS)" \
  SLOW_LIBS="$(VIEW_SLOW_LIBS)" FAST_LIBS="$(VIEW_FAST_LIBS)" SLOW_SPEF=$(VIEW_SLOW_SPEF) FAST_SPEF=$(VIEW_FAST_SPEF)
corner_libs_of = $(if $(filter slow,$(1)),$(VIEW_SLOW_LIBS),$(VIEW_FAST_LIBS))
port_mode = $(word 1,$(subst _, ,$(1)))
port_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: views views-clean
views: $(VIEW_FILES) $(READBACK_FILES:%=$(READBACK)/%.txt) views-readback-fault
	@echo "views in $(VIEWS)"
	@cat $(READBACK_FILES:%=$(READBACK)/%.txt) | grep '^readback'

views-clean:
	rm -rf $(VIEWS)

$(VIEW_LIB_COPIES) &: flow/liberty_icg.py
	python3 flow/liberty_icg.py $(VIEW_LIB_DIR) $(foreach lib,$(SLOW_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))

# layout
$(VIEWS)/gds/$(DESIGN).gds: $(FLOW_WORK)/final/$(DESIGN).gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/lef/$(DESIGN).lef $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/verilog/$(DESIGN)_pg.v &: $(VIEW_DATABASE) flow/views_layout.tcl flow/abstract_obs.py
	mkdir -p $(VIEWS)/lef $(VIEWS)/verilog $(VIEWS_WORK)
	$(view_env) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_LEF=$(VIEWS_WORK)/$(DESIGN)_abstract.lef \
	  VIEW_NETLIST=$(VIEWS)/verilog/$(DESIGN).v VIEW_NETLIST_SUPPLY=$(VIEWS)/verilog/$(DESIGN)_pg.v \
	  $(VIEW_WRITER) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	python3 flow/abstract_obs.py $(VIEWS_WORK)/$(DESIGN)_abstract.lef $(VIEWS)/lef/$(DESIGN).lef

# parasitics
$(VIEWS)/spef/$(DESIGN)_%.spef: $(FLOW_WORK)/final/$(DESIGN)_%.spef
	mkdir -p $(dir $@)
	cp $< $@

# Constraints of each mode, as written by the timer after the tree, with the
# driver's library name taken out so that either corner's library serves.
# They are written from the DEF by SDC_WRITER, which picks the reference
# registers as sign-off does.
$(VIEWS)/sdc/$(DESIGN)_%.sdc: $(VIEW_DEF) $(SDC) $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) flow/views_sdc.tcl $(VIEW_LIB_COPIES)
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(view_env) VIEW_DEF=$(VIEW_DEF) VIEW_CONSTRAINTS=$(CURDIR)/$(SDC) VIEW_TREE=1 \
	  MODE=$* SDC_FREE_SCAN=0 VIEW_SDC=$(VIEWS_WORK)/$(DESIGN)_$*_written.sdc \
	  $(SDC_WRITER) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	sed -E 's/ -library [^ ]+//' $(VIEWS_WORK)/$(DESIGN)_$*_written.sdc > $@

# The Liberty models are written from each mode's constraints before the
# tree, so that port delays count from the clock edge, and without drivers
# and loads, which belong to the top. A driver would be counted into every
# arc. Loads go to the read-back alone.
$(VIEWS_WORK)/model_%.sdc $(VIEWS_WORK)/loads_%.sdc $(VIEWS_WORK)/drivers_%.sdc &: $(VIEW_DATABASE) $(SDC) $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) flow/views_sdc.tcl $(VIEW_LIB_COPIES)
	mkdir -p $(VIEWS_WORK)
	$(view_env) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_CONSTRAINTS=$(CURDIR)/$(SDC) VIEW_TREE=0 \
	  MODE=$* SDC_FREE_SCAN=0 VIEW_SDC=$(VIEWS_WORK)/model_$*_written.sdc \
	  $(VIEW_WRITER) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_model_$*.log; exit 1; }
	grep -v -e '^set_driving_cell' -e '^set_load' $(VIEWS_WORK)/model_$*_written.sdc > $(VIEWS_WORK)/model_$*.sdc
	grep '^set_load' $(VIEWS_WORK)/model_$*_written.sdc > $(VIEWS_WORK)/loads_$*.sdc
	grep '^set_driving_cell' $(VIEWS_WORK)/model_$*_written.sdc | sed -E 's/ -library [^ ]+//' > $(VIEWS_WORK)/drivers_$*.sdc

# Sign-off's slews at the outputs of gates with an input held by the mode's
# case analysis, at each mode and corner, which the model's writer is given
$(VIEWS_WORK)/held_slews_%.txt: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/spef/$(DESIGN)_$$(call port_corner,$$*).spef \
    $(VIEWS_WORK)/model_$$(call port_mode,$$*).sdc flow/held_slews.tcl flow/netlist_view.tcl $(VIEW_LIB_COPIES)
	$(view_env) VIEW_LIBS="$(call corner_libs_of,$(call port_corner,$*))" READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v \
	  VIEW_SPEF=$(VIEWS)/spef/$(DESIGN)_$(call port_corner,$*).spef VIEW_MODEL_SDC=$(VIEWS_WORK)/model_$(call port_mode,$*).sdc \
	  HELD_SLEWS=$@ $(CHECKER) flow/held_slews.tcl > $(VIEWS_WORK)/held_slews_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/held_slews_$*.log; exit 1; }
	grep '^held slews' $(VIEWS_WORK)/held_slews_$*.log

# One session for each mode and corner: with both corners loaded, the fast
# model would take the slow clock-to-output. model_finish.py puts the derates
# into the clock-to-output arcs and drops the checks of inputs that the mode
# bounds only by set_max_delay; model_pins.py fits the input pins' capacitance
# to the block driven by the SDC's driving cell, in two rounds.
$(VIEWS)/lib/$(DESIGN)_%.lib: $(VIEW_DATABASE) $(VIEWS_WORK)/model_$$(call port_mode,$$*).sdc $(FLOW_WORK)/final/$(DESIGN)_$$(call port_corner,$$*).spef \
    $(VIEWS_WORK)/ports_driven_%.txt $(VIEWS_WORK)/held_slews_%.txt $(VIEWS)/lef/$(DESIGN).lef $(VIEWS_WORK)/$(DESIGN)_wrapper.v \
    flow/views_timing.tcl flow/model_finish.py flow/model_pins.py flow/readback_ports.tcl $(VIEW_LIB_COPIES)
	mkdir -p $(dir $@)
	$(view_env) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_LIBS="$(call corner_libs_of,$(call port_corner,$*))" \
	  VIEW_SPEF=$(FLOW_WORK)/final/$(DESIGN)_$(call port_corner,$*).spef VIEW_MODEL_SDC=$(VIEWS_WORK)/model_$(call port_mode,$*).sdc \
	  VIEW_LIBRARY=$(DESIGN)_$* VIEW_LIBERTY=$(VIEWS_WORK)/$(DESIGN)_$*_written.lib VIEW_HELD_SLEWS=$(VIEWS_WORK)/held_slews_$*.txt \
	  $(VIEW_WRITER) flow/views_timing.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/lib_$*.log; exit 1; }
	grep '^held slews' $(VIEWS_WORK)/lib_$*.log
	python3 flow/model_finish.py $(VIEWS_WORK)/model_$(call port_mode,$*).sdc $(VIEWS_WORK)/$(DESIGN)_$*_written.lib $(VIEWS_WORK)/fit_$*_0.lib
	python3 flow/model_pins.py scale 0.6 $(VIEWS_WORK)/fit_$*_0.lib $(VIEWS_WORK)/fit_$*_1.lib
	$(call liberty_readback,$(VIEWS_WORK)/fit_$*_0.lib,$*,$(VIEWS_WORK)/ports_fit_$*_0.txt,1)
	$(call liberty_readback,$(VIEWS_WORK)/fit_$*_1.lib,$*,$(VIEWS_WORK)/ports_fit_$*_1.txt,1)
	python3 flow/model_pins.py fit $(VIEWS_WORK)/ports_driven_$*.txt $(VIEWS_WORK)/ports_fit_$*_0.txt $(VIEWS_WORK)/ports_fit_$*_1.txt \
	  $(VIEWS_WORK)/fit_$*_0.lib $(VIEWS_WORK)/fit_$*_1.lib $(VIEWS_WORK)/fit_$*_2.lib
	$(call liberty_readback,$(VIEWS_WORK)/fit_$*_2.lib,$*,$(VIEWS_WORK)/ports_fit_$*_2.txt,1)
	python3 flow/model_pins.py fit $(VIEWS_WORK)/ports_driven_$*.txt $(VIEWS_WORK)/ports_fit_$*_2.txt $(VIEWS_WORK)/ports_fit_$*_0.txt \
	  $(VIEWS_WORK)/fit_$*_2.lib $(VIEWS_WORK)/fit_$*_0.lib $@

# reference model and sign-off report
$(VIEWS)/model/osem_model.py: $(wildcard $(VIEW_MODEL_DIR)/*.py)
	rm -rf $(VIEWS)/model
	mkdir -p $(VIEWS)/model
	cp $(VIEW_MODEL_DIR)/*.py $(VIEWS)/model/

.PHONY: $(VIEWS)/signoff/report.json
$(VIEWS)/signoff/report.json:
	rm -rf $(VIEWS)/signoff
	if [ -f $(VIEW_SIGNOFF_REPORT) ]; then mkdir -p $(VIEWS)/signoff && cp $(VIEW_SIGNOFF_REPORT) $@; fi

# read-back: each writes a record whose last line starts with 'readback',
# and fails on a view that does not read back
$(READBACK)/gds.txt: $(VIEWS)/gds/$(DESIGN).gds $(VIEW_DEF) flow/readback_gds.py
	mkdir -p $(READBACK)
	python3 flow/readback_gds.py $< $(VIEW_DEF) $(DESIGN) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(READBACK)/lef.txt: $(VIEWS)/lef/$(DESIGN).lef $(VIEW_DEF) flow/readback_lef.tcl
	mkdir -p $(READBACK)
	$(view_env) READBACK_LEF=$< READBACK_DEF=$(VIEW_DEF) \
	  $(CHECKER) flow/readback_lef.tcl > $(VIEWS_WORK)/readback_lef.log 2>&1; status=$$?; \
	  grep -E '^(lef|readback)' $(VIEWS_WORK)/readback_lef.log > $@.part; cat $@.part; \
	  [ $$status -eq 0 ] && grep -q '^readback lef: pass' $@.part || { tail -5 $(VIEWS_WORK)/readback_lef.log; exit 1; }
	mv $@.part $@

$(READBACK)/netlist.txt: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/verilog/$(DESIGN)_pg.v $(VIEW_DEF) flow/readback_netlist.tcl flow/readback_compare.py
	mkdir -p $(READBACK)
	$(view_env) READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v \
	  $(CHECKER) flow/readback_netlist.tcl > $(VIEWS_WORK)/readback_netlist.log 2>&1 || true
	$(view_env) READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN)_pg.v \
	  $(CHECKER) flow/readback_netlist.tcl > $(VIEWS_WORK)/readback_netlist_pg.log 2>&1 || true
	python3 flow/readback_compare.py netlist $(VIEW_DEF) $(VIEWS_WORK)/readback_netlist.log \
	  $(VIEWS_WORK)/readback_netlist_pg.log > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# Each corner's model is timed in a wrapper and held to the routed block,
# both under the model's constraints and the mode's loads.
$(VIEWS_WORK)/$(DESIGN)_wrapper.v: $(VIEWS)/verilog/$(DESIGN).v flow/views_wrapper.py
	python3 flow/views_wrapper.py $< $(DESIGN) $@

# The block at each port under the mode's constraints and loads, from an
# ideal source (ports_block) and from the SDC's driving cell (ports_driven).
block_ports = $(view_env) VIEW_LIBS="$(call corner_libs_of,$(call port_corner,$(1)))" READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v \
	  VIEW_SPEF=$(VIEWS)/spef/$(DESIGN)_$(call port_corner,$(1)).spef VIEW_MODEL_SDC=$(VIEWS_WORK)/model_$(call port_mode,$(1)).sdc \
	  READBACK_LOADS=$(VIEWS_WORK)/loads_$(call port_mode,$(1)).sdc $(if $(3),READBACK_DRIVERS=$(VIEWS_WORK)/drivers_$(call port_mode,$(1)).sdc) \
	  READBACK_PORTS=$(2).part $(CHECKER) flow/readback_ports.tcl > $(2:.txt=.log) 2>&1 || { tail -5 $(2:.txt=.log); exit 1; }; \
	  mv $(2).part $(2)

$(VIEWS_WORK)/ports_block_%.txt: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/spef/$(DESIGN)_$$(call port_corner,$$*).spef \
    $(VIEWS_WORK)/model_$$(call port_mode,$$*).sdc $(VIEWS_WORK)/loads_$$(call port_mode,$$*).sdc flow/readback_ports.tcl $(VIEW_LIB_COPIES)
	$(call block_ports,$*,$@)

$(VIEWS_WORK)/ports_driven_%.txt: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/spef/$(DESIGN)_$$(call port_corner,$$*).spef \
    $(VIEWS_WORK)/model_$$(call port_mode,$$*).sdc $(VIEWS_WORK)/loads_$$(call port_mode,$$*).sdc flow/readback_ports.tcl $(VIEW_LIB_COPIES)
	$(call block_ports,$*,$@,1)

# the model in the wrapper, with the top's derate of 1.0 on it; a fourth
# argument adds the SDC's driving cells
driver_lib_of = $(if $(filter slow,$(1)),$(DRIVER_LIB_SLOW),$(DRIVER_LIB_FAST))
liberty_readback = $(view_env) READBACK_LIBERTY=$(1) READBACK_LEF=$(VIEWS)/lef/$(DESIGN).lef \
	  READBACK_WRAPPER=$(VIEWS_WORK)/$(DESIGN)_wrapper.v VIEW_MODEL_SDC=$(VIEWS_WORK)/model_$(call port_mode,$(2)).sdc \
	  READBACK_LOADS=$(VIEWS_WORK)/loads_$(call port_mode,$(2)).sdc READBACK_PORTS=$(3) \
	  $(if $(4),READBACK_DRIVERS=$(VIEWS_WORK)/drivers_$(call port_mode,$(2)).sdc READBACK_DRIVER_LIB=$(call driver_lib_of,$(call port_corner,$(2)))) \
	  $(CHECKER) flow/readback_ports.tcl > $(3:.txt=.log) 2>&1 || { tail -5 $(3:.txt=.log); exit 1; }

# Each model is held to the block twice: from an ideal source, which checks
# the arcs alone, and from the SDC's driving cell, which checks the fitted
# pin capacitances as well.
$(READBACK)/liberty_%.txt: $(VIEWS)/lib/$(DESIGN)_%.lib $(VIEWS)/lef/$(DESIGN).lef $(VIEWS_WORK)/$(DESIGN)_wrapper.v \
    $(VIEWS_WORK)/ports_block_%.txt $(VIEWS_WORK)/ports_driven_%.txt flow/readback_ports.tcl flow/readback_compare.py
	mkdir -p $(READBACK)
	$(call liberty_readback,$<,$*,$(VIEWS_WORK)/ports_model_$*.txt)
	$(call liberty_readback,$<,$*,$(VIEWS_WORK)/ports_model_driven_$*.txt,1)
	python3 flow/readback_compare.py ports $* $(VIEWS_WORK)/ports_block_$*.txt $(VIEWS_WORK)/ports_model_$*.txt \
	  $(VIEWS_WORK)/model_$(call port_mode,$*).sdc > $@.ideal || { cat $@.ideal; exit 1; }
	python3 flow/readback_compare.py ports $*_driven $(VIEWS_WORK)/ports_driven_$*.txt $(VIEWS_WORK)/ports_model_driven_$*.txt \
	  $(VIEWS_WORK)/model_$(call port_mode,$*).sdc > $@.driven || { cat $@.driven; exit 1; }
	grep -h -v '^readback' $@.ideal $@.driven > $@.part || true
	echo "readback liberty_$*: pass, slack at every port within 2 ps of the routed block's, from an ideal source and from the SDC's driving cell" >> $@.part
	rm -f $@.ideal $@.driven
	mv $@.part $@

# The read-back must fail on a model with one input's setup arc 3 ps late;
# this target passes when it does.
VIEW_FAULT_MODEL = func_slow
VIEW_FAULT_PORT = mat_data[0]
.PHONY: views-readback-fault
views-readback-fault: $(VIEWS)/lib/$(DESIGN)_$(VIEW_FAULT_MODEL).lib $(VIEWS_WORK)/ports_driven_$(VIEW_FAULT_MODEL).txt \
    $(VIEWS_WORK)/$(DESIGN)_wrapper.v flow/model_finish.py flow/readback_compare.py
	python3 flow/model_finish.py --move '$(VIEW_FAULT_PORT)' 3 $< $(VIEWS_WORK)/fault_$(VIEW_FAULT_MODEL).lib
	$(call liberty_readback,$(VIEWS_WORK)/fault_$(VIEW_FAULT_MODEL).lib,$(VIEW_FAULT_MODEL),$(VIEWS_WORK)/ports_fault_$(VIEW_FAULT_MODEL).txt,1)
	if python3 flow/readback_compare.py ports $(VIEW_FAULT_MODEL) $(VIEWS_WORK)/ports_driven_$(VIEW_FAULT_MODEL).txt \
	    $(VIEWS_WORK)/ports_fault_$(VIEW_FAULT_MODEL).txt $(VIEWS_WORK)/model_$(call port_mode,$(VIEW_FAULT_MODEL)).sdc \
	    > $(VIEWS_WORK)/readback_fault.txt; then \
	  cat $(VIEWS_WORK)/readback_fault.txt; echo "views-readback-fault: FAIL, the moved arc was not found"; exit 1; fi
	grep -e problem -e '^readback' $(VIEWS_WORK)/readback_fault.txt
	echo "views-readback-fault: pass, the read-back fails on the moved arc"

# Each mode's SDC alone with the netlist and parasitics, against the
# project's SDC sourced as the flow does; the SPEF views are read there too.
$(VIEWS_WORK)/sdc_project_%.log: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/spef/$(DESIGN)_slow.spef $(VIEWS)/spef/$(DESIGN)_fast.spef $(SDC) flow/readback_sdc.tcl $(VIEW_LIB_COPIES)
	$(view_env) SLOW_SPEF=$(VIEWS)/spef/$(DESIGN)_slow.spef FAST_SPEF=$(VIEWS)/spef/$(DESIGN)_fast.spef \
	  READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v VIEW_CONSTRAINTS=$(CURDIR)/$(SDC) MODE=$* SDC_FREE_SCAN=0 \
	  $(CHECKER) flow/readback_sdc.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(READBACK)/sdc_%.txt: $(VIEWS)/sdc/$(DESIGN)_%.sdc $(VIEWS_WORK)/sdc_project_%.log flow/readback_sdc.tcl flow/readback_compare.py
	mkdir -p $(READBACK)
	$(view_env) SLOW_SPEF=$(VIEWS)/spef/$(DESIGN)_slow.spef FAST_SPEF=$(VIEWS)/spef/$(DESIGN)_fast.spef \
	  READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v READBACK_SDC=$< \
	  $(CHECKER) flow/readback_sdc.tcl > $(VIEWS_WORK)/sdc_view_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/sdc_view_$*.log; exit 1; }
	python3 flow/readback_compare.py sdc $* $(VIEWS_WORK)/sdc_view_$*.log $(VIEWS_WORK)/sdc_project_$*.log \
	  $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/base/6_report.json > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(READBACK)/spef.txt: $(READBACK)/sdc_func.txt
	grep -h -E 'annotated|^read.*spef' $(VIEWS_WORK)/sdc_view_func.log > $@.part || true
	if grep -q 'Error' $(VIEWS_WORK)/sdc_view_func.log || [ ! -s $@.part ]; then \
	  cat $@.part; echo "readback spef: FAIL, parasitics not read"; exit 1; fi
	echo "readback spef: pass, both corners read by the timer with the netlist view" >> $@.part
	mv $@.part $@

$(READBACK)/model.txt: $(VIEWS)/model/osem_model.py
	mkdir -p $(READBACK)
	cd $(VIEWS)/model && timeout 300 python3 selftest.py > $(READBACK)/model.txt.part 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'selftest PASS' $(READBACK)/model.txt.part; then \
	    echo "readback model: pass, the copied model's self-test passes" >> $(READBACK)/model.txt.part; \
	  else tail -5 $(READBACK)/model.txt.part; echo "readback model: FAIL (exit $$status)"; exit 1; fi
	mv $@.part $@

$(READBACK)/signoff.txt: $(VIEWS)/signoff/report.json
	rm -f $@
	mkdir -p $(READBACK)
	@if [ -f $< ]; then \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("signoff:", report["name"], report["verdict"], "release" if report["release"] else "not a release run")' $< > $@.part \
	    || { echo "readback signoff: FAIL, $< does not read"; exit 1; }; \
	  if [ "$(VIEWS_RELEASE)" = 1 ] && ! grep -q ' PASS release$$' $@.part; then \
	    cat $@.part; echo "readback signoff: FAIL, a release set needs a passing release run"; exit 1; fi; \
	  echo "readback signoff: pass, report copied" >> $@.part; \
	elif [ "$(VIEWS_RELEASE)" = 1 ]; then \
	  echo "readback signoff: FAIL, no $(VIEW_SIGNOFF_REPORT) for a release set"; exit 1; \
	else \
	  echo "readback signoff: pass, no sign-off report, left out (not a release set)" > $@.part; \
	fi
	mv $@.part $@

.SECONDARY: $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) $(VIEW_LIB_COPIES) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/model_$(mode).sdc $(VIEWS_WORK)/loads_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/drivers_$(mode).sdc) \
  $(foreach model,$(VIEW_MODELS),$(VIEWS_WORK)/ports_block_$(model).txt $(VIEWS_WORK)/ports_driven_$(model).txt) \
  $(foreach model,$(VIEW_MODELS),$(VIEWS_WORK)/held_slews_$(model).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc_project_$(mode).log)

# margin at each port under each mode's SDC view, the netlist view and one
# corner's parasitics, a session for each corner; make port-margins prints
# the worst of each port group (integration notes, port budgets)
VIEW_PORT_TABLES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/ports_sdc_$(mode)_$(corner).txt))
$(VIEWS_WORK)/ports_sdc_%.txt: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/spef/$(DESIGN)_slow.spef $(VIEWS)/spef/$(DESIGN)_fast.spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(DESIGN)_$(mode).sdc) flow/readback_ports.tcl $(VIEW_LIB_COPIES)
	$(view_env) VIEW_LIBS="$(call corner_libs_of,$(call port_corner,$*))" READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v \
	  VIEW_SPEF=$(VIEWS)/spef/$(DESIGN)_$(call port_corner,$*).spef VIEW_MODEL_SDC=$(VIEWS)/sdc/$(DESIGN)_$(call port_mode,$*).sdc \
	  READBACK_PORTS=$@.part \
	  $(CHECKER) flow/readback_ports.tcl > $(VIEWS_WORK)/ports_sdc_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/ports_sdc_$*.log; exit 1; }
	mv $@.part $@

.PHONY: port-margins
port-margins: $(VIEW_PORT_TABLES) flow/port_margins.py
	python3 flow/port_margins.py $(VIEWS) | tee $(VIEWS)/port_margins.txt

# the worst paths from one input of each group under the func SDC view, at
# each corner, beside the func model's arcs at zero slew (runs/models_1.rst)
MODEL_PATH_PORTS = mat_ray_bin[6] sl_in_valid cfg_req
.PHONY: model-paths
model-paths: $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/sdc/$(DESIGN)_func.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(DESIGN)_$(corner).spef $(VIEWS)/lib/$(DESIGN)_func_$(corner).lib) \
    flow/model_paths.tcl flow/netlist_view.tcl flow/model_arc.py $(VIEW_LIB_COPIES)
	for corner in $(VIEW_CORNERS); do \
	  if [ $$corner = slow ]; then libs="$(VIEW_SLOW_LIBS)"; else libs="$(VIEW_FAST_LIBS)"; fi; \
	  $(view_env) VIEW_LIBS="$$libs" READBACK_NETLIST=$(VIEWS)/verilog/$(DESIGN).v VIEW_SPEF=$(VIEWS)/spef/$(DESIGN)_$$corner.spef \
	    PATH_SDC=$(VIEWS)/sdc/$(DESIGN)_func.sdc PATH_PORTS="$(MODEL_PATH_PORTS)" \
	    $(CHECKER) flow/model_paths.tcl > $(VIEWS_WORK)/model_paths_$$corner.txt 2>&1 || exit 1; \
	  python3 flow/model_arc.py $(VIEWS)/lib/$(DESIGN)_func_$$corner.lib 0 0 $(MODEL_PATH_PORTS) > $(VIEWS_WORK)/model_arcs_$$corner.txt || exit 1; \
	done
	grep -h -e '^Startpoint' -e '^Endpoint' -e 'slack' $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_paths_$(corner).txt)
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_arcs_$(corner).txt)
