# hand-off views of the routed block; included at the end of the Makefile

VIEWS = $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS)/work
VIEW_THREADS = 4
VIEW_DATABASE = $(FLOW_RESULTS)/6_final.odb
VIEW_DEF = $(FLOW_WORK)/final/$(DESIGN).def
VIEW_SLOW_SPEF = $(FLOW_WORK)/final/$(DESIGN)_slow.spef
VIEW_FAST_SPEF = $(FLOW_WORK)/final/$(DESIGN)_fast.spef
VIEW_SIGNOFF_REPORT = build/signoff/$(DESIGN)/report.json
VIEW_TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef
VIEW_CELL_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)
VIEW_MODES = func shift
VIEW_CORNERS = slow fast

VIEW_FILES = $(VIEWS)/gds/$(DESIGN).gds $(VIEWS)/lef/$(DESIGN).lef \
  $(VIEWS)/verilog/$(DESIGN).v $(VIEWS)/verilog/$(DESIGN)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/$(DESIGN)_$(corner).lib $(VIEWS)/spef/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(DESIGN)_$(mode).sdc) \
  $(VIEWS)/model/osem_model.py

view_env = VIEW_THREADS=$(VIEW_THREADS) VIEW_CELL=$(DESIGN) TECH_LEF=$(VIEW_TECH_LEF) CELL_LEFS="$(VIEW_CELL_LEFS)" \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SLOW_SPEF=$(VIEW_SLOW_SPEF) FAST_SPEF=$(VIEW_FAST_SPEF)
corner_libs_of = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

.PHONY: views views-clean
views: $(VIEW_FILES) $(VIEWS)/signoff/report.json
	@echo "views in $(VIEWS)"

views-clean:
	rm -rf $(VIEWS)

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
$(VIEWS)/sdc/$(DESIGN)_%.sdc: $(VIEW_DEF) $(SDC) $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) flow/views_sdc.tcl
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(view_env) VIEW_DEF=$(VIEW_DEF) VIEW_CONSTRAINTS=$(CURDIR)/$(SDC) VIEW_TREE=1 \
	  MODE=$* SDC_FREE_SCAN=0 VIEW_SDC=$(VIEWS_WORK)/$(DESIGN)_$*_written.sdc \
	  $(SDC_WRITER) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	sed -E 's/ -library [^ ]+//' $(VIEWS_WORK)/$(DESIGN)_$*_written.sdc > $@

# The Liberty models are written from the functional constraints before the
# tree, so that port delays count from the clock edge, and without drivers
# and loads, which belong to the top. A driver would be counted into every
# arc. Loads go to the read-back alone.
$(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/model_loads.sdc &: $(VIEW_DATABASE) $(SDC) $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	$(view_env) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_CONSTRAINTS=$(CURDIR)/$(SDC) VIEW_TREE=0 \
	  MODE=func SDC_FREE_SCAN=0 VIEW_SDC=$(VIEWS_WORK)/model_written.sdc \
	  $(VIEW_WRITER) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_model.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_model.log; exit 1; }
	grep -v -e '^set_driving_cell' -e '^set_load' $(VIEWS_WORK)/model_written.sdc > $(VIEWS_WORK)/model.sdc
	grep '^set_load' $(VIEWS_WORK)/model_written.sdc > $(VIEWS_WORK)/model_loads.sdc

# One session for each corner: with both loaded, the fast model would take
# the slow clock-to-output.
$(VIEWS)/lib/$(DESIGN)_%.lib: $(VIEW_DATABASE) $(VIEWS_WORK)/model.sdc $(FLOW_WORK)/final/$(DESIGN)_%.spef flow/views_timing.tcl
	mkdir -p $(dir $@)
	$(view_env) VIEW_DATABASE=$(VIEW_DATABASE) VIEW_LIBS="$(call corner_libs_of,$*)" \
	  VIEW_SPEF=$(FLOW_WORK)/final/$(DESIGN)_$*.spef VIEW_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEW_LIBRARY=$(DESIGN)_$* VIEW_LIBERTY=$@ \
	  $(VIEW_WRITER) flow/views_timing.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/lib_$*.log; exit 1; }

# reference model and sign-off report
$(VIEWS)/model/osem_model.py: $(wildcard model/*.py)
	rm -rf $(VIEWS)/model
	mkdir -p $(VIEWS)/model
	cp model/*.py $(VIEWS)/model/

.PHONY: $(VIEWS)/signoff/report.json
$(VIEWS)/signoff/report.json:
	rm -rf $(VIEWS)/signoff
	if [ -f $(VIEW_SIGNOFF_REPORT) ]; then mkdir -p $(VIEWS)/signoff && cp $(VIEW_SIGNOFF_REPORT) $@; fi

.SECONDARY: $(VIEW_SLOW_SPEF) $(VIEW_FAST_SPEF) $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/model_loads.sdc
