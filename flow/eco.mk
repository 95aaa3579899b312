# release 1.1 as an ECO on the routed layout of release 1.0: the patches of
# eco/series applied to a copy of the sources, the copy synthesized, and the
# change made on the 1.0 database

ECO_WORK = $(CURDIR)/build/eco
BASE_FLOW = $(CURDIR)/build/flow
BASE_RESULTS = $(BASE_FLOW)/results/$(PLATFORM)/$(DESIGN)/base
ECO_SRC = build/eco/src
ECO_FLOW = $(ECO_WORK)/flow
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f

.PHONY: eco-src eco-synth
eco-src:
	python3 eco/copy.py eco/series $(ECO_SRC)

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_LIST) FLOW_WORK=$(ECO_FLOW)

# the ECO stage on the routed 1.0 database; the patch is computed from the
# 1.0 netlist and the synthesized copy, applied by flow/eco.tcl and finished
# by the stock flow's final report and GDS merge in the ECO's own folder
ECO_RESULTS = $(ECO_FLOW)/results/$(PLATFORM)/$(DESIGN)/base
ECO_PREFIX = eco1_
ECO_HOLD_MARGIN = 12
ECO_START_HOLD_MARGIN = 8
ECO_PATCH = $(ECO_FLOW)/eco/patch.tcl
ECO_PATCH_REPORT = $(ECO_FLOW)/eco/patch.txt
ECO_SCAN_TWINS = $(foreach size,1 2 3,--scan-twin DFFHQNx$(size)_ASAP7_75t_L=SDFHx$(size)_ASAP7_75t_L \
  --scan-twin DFFHQNx$(size)_ASAP7_75t_SL=SDFHx$(size)_ASAP7_75t_SL)
ECO_DEF = $(ECO_FLOW)/final/$(DESIGN).def
ECO_NEW_CELLS = $(ECO_FLOW)/eco/new_cells.txt

.PHONY: eco eco-patch eco-stage
eco: final eco-synth $(ECO_RESULTS)/eco.stamp
	$(MAKE) --no-print-directory $(ECO_DEF)

# the 1.0 database is named by its own path, so that a make call with FLOW_WORK
# set to the ECO's folder never reaches the stamps of the 1.0 stages
$(ECO_RESULTS)/eco.stamp: $(BASE_RESULTS)/final.stamp FORCE
	$(call update-stamp,--value ECO_PREFIX=$(ECO_PREFIX) --value ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) --value ECO_START_HOLD_MARGIN=$(ECO_START_HOLD_MARGIN) $(ECO_FLOW)/synth/$(DESIGN).v flow/eco_patch.py flow/eco.tcl flow/eco.mk,$(ECO_PATCH) $(ECO_RESULTS)/eco_start.* $(ECO_RESULTS)/6_* $(ECO_DEF))

$(ECO_PATCH): $(ECO_RESULTS)/eco.stamp
	mkdir -p $(dir $@)
	python3 flow/eco_patch.py --base $(BASE_FLOW)/final/$(DESIGN).v --new $(ECO_FLOW)/synth/$(DESIGN).v \
	  --lib $(SLOW_LIBS) --constant scan_en=0 --ignore-port 'scan_out\[\d+\]' $(ECO_SCAN_TWINS) \
	  --prefix $(ECO_PREFIX) --tcl $@.new --report $(ECO_PATCH_REPORT) > $(ECO_FLOW)/eco/patch.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco/patch.log; exit 1; }
	mv $@.new $@
	grep -v '^  ' $(ECO_PATCH_REPORT)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH)
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	ECO_PATCH=$(ECO_PATCH) ECO_PREFIX=$(ECO_PREFIX) ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_START_HOLD_MARGIN=$(ECO_START_HOLD_MARGIN) \
	  $(MAKE) --no-print-directory eco-stage FLOW_WORK=$(ECO_FLOW)

eco-stage:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_DEF): $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory eco-finish FLOW_WORK=$(ECO_FLOW)
	mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FLOW)/final/$(DESIGN).v
	$(MAKE) --no-print-directory eco-picture

# the ECO layout with its cells marked
.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	LAYOUT_DEF=$< PICTURE=$(CURDIR)/doc/osem_engine_eco1_layout.png PICTURE_MARK=$(ECO_NEW_CELLS) \
	TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	$(VIEWER) flow/picture.tcl

.PHONY: eco-finish
eco-finish:
	$(FLOW) do-6_report do-gds

# the project's own checks on the ECO layout: floorplan and SLVT share, clock
# insertion and skew on its extraction, and scan shift with the new chain
# lengths
.PHONY: eco-checks eco-views
eco-checks: $(ECO_DEF)
	$(MAKE) --no-print-directory check-floorplan check-slvt CHECK_DEF=$(ECO_DEF)
	$(MAKE) --no-print-directory check-clocks FLOW_WORK=$(ECO_FLOW) CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-scan SCAN_DATABASE=$(ECO_RESULTS)/6_final.odb SCAN_WORK=build/eco/scan

# hand-off views of the ECO, in a folder of their own (Makefile, views.mk)
eco-views: $(ECO_DEF)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views VIEWS_OF=eco1

# the status crossing of the ECO copy on its own: the register file with its
# handshakes and reset join, each synchronizer free to resolve a cycle late,
# under clipped bursts and both resets alone, one run a seed.
# CROSSING_SRC names another copy of the sources, CROSSING_RTL another copy of
# the RTL, CROSSING_WORK its logs, and CROSSING_ARGS the bench's clk period
# and late window when they differ from the 889 ps of release 1.1, and its
# cfg_clk period when it differs from 4 ns.
CROSSING_SRC ?= $(ECO_SRC)
CROSSING_RTL ?= $(CROSSING_SRC)/rtl
CROSSING_WORK ?= build/eco/crossing/eco1
CROSSING_SEEDS ?= 1 2 3
CROSSING_ARGS ?=
CROSSING_FILES = $(CROSSING_SRC)/tb/models/osem_sync_jitter.sv $(CROSSING_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv \
  $(addprefix $(CROSSING_RTL)/,osem_clock_gate.sv osem_handshake.sv osem_reset_join.sv osem_regs.sv) \
  $(CROSSING_SRC)/tb/crossing_tb.sv

.PHONY: eco-check-crossing eco-check-crossing-faults crossing-check crossing-faults
eco-check-crossing: eco-src
	@$(MAKE) --no-print-directory crossing-check

crossing-check:
	mkdir -p $(CROSSING_WORK)
	@status=0; for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_WORK)/seed_$$seed.log; \
	  timeout $(SIM_TIMEOUT) $(call simulate,crossing_tb,$(CROSSING_FILES),$(CROSSING_ARGS),$$seed) > $$log 2>&1; run=$$?; \
	  echo "seed $$seed:"; grep -e '^crossing: \(reads\|worst\|core resets\|configuration\|synchronizer .* not required\|failures\|pass\)' $$log; \
	  [ $$run -eq 0 ] && grep -q '^crossing: pass' $$log || { grep -v '^crossing' $$log | tail -3; status=1; }; \
	done; [ $$status -eq 0 ] || { echo "crossing check: failed, see $(CROSSING_WORK)"; exit 1; }

# the same check on two scratch copies of the RTL with one fault each, which
# passes only where every seed fails with the fault's own kind: a format error
# taken from every status copy, not only from one that carries an error, and a
# counter that wraps past 0xFFFF
CROSSING_FAULT_WORK ?= build/eco/crossing

eco-check-crossing-faults: eco-src
	@$(MAKE) --no-print-directory crossing-faults

crossing-faults:
	@status=0; for fault in any_copy_flags wrapping; do \
	  copy=$(CROSSING_FAULT_WORK)/$$fault; rm -rf $$copy; mkdir -p $$copy; cp -r $(CROSSING_SRC)/rtl $$copy/rtl; \
	  case $$fault in \
	    any_copy_flags) edit='s/(status_take \&\& arrived_ready \&\& arrived_error)/(status_take \&\& arrived_ready)/'; kind='format_error, copy in flight';; \
	    wrapping) edit="s/else if (ratio_clipped \&\& saturation_count != 16'hffff)/else if (ratio_clipped)/"; kind=saturation;; \
	  esac; \
	  sed -i "$$edit" $$copy/rtl/osem_regs.sv; \
	  if cmp -s $(CROSSING_SRC)/rtl/osem_regs.sv $$copy/rtl/osem_regs.sv; then echo "$$fault: the fault did not apply"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory crossing-check CROSSING_RTL=$$copy/rtl CROSSING_WORK=$$copy > $$copy/check.log 2>&1; \
	  for seed in $(CROSSING_SEEDS); do \
	    line=$$(grep -h "^crossing: failures of kind $$kind:" $$copy/seed_$$seed.log); \
	    if [ -n "$$line" ]; then echo "$$fault seed $$seed: $$line"; else echo "$$fault seed $$seed: no failure of kind $$kind"; status=1; fi; \
	  done; \
	done; [ $$status -eq 0 ] || { echo "crossing faults: a fault went unseen"; exit 1; }

# both checks on the copy of the 1.25 GHz grade, with the late window of its
# 800 ps bound on the crossings. clk runs at 0.7995 ns, because at 0.8 ns a
# cfg_clk of 4 ns is exactly 5 cycles and its phase never moves.
GRADE_CROSSING_ARGS = +period_ns=0.7995 +late_window_ps=800
GRADE_CROSSING = CROSSING_SRC=$(GRADE_SRC) CROSSING_WORK=build/grade/crossing/1250mhz \
  CROSSING_FAULT_WORK=build/grade/crossing CROSSING_ARGS='$(GRADE_CROSSING_ARGS)'

.PHONY: grade-check-crossing grade-check-crossing-faults
grade-check-crossing: grade-src
	@$(MAKE) --no-print-directory crossing-check $(GRADE_CROSSING)

grade-check-crossing-faults: grade-src
	@$(MAKE) --no-print-directory crossing-faults $(GRADE_CROSSING)

# the crossing check again with cfg_clk at 0.7 ns, faster than clk, which the
# interface allows
CROSSING_FAST_CFG = +cfg_period_ns=0.7

.PHONY: eco-check-crossing-fast-cfg grade-check-crossing-fast-cfg
eco-check-crossing-fast-cfg: eco-src
	@$(MAKE) --no-print-directory crossing-check CROSSING_ARGS='$(CROSSING_FAST_CFG)' CROSSING_WORK=build/eco/crossing/eco1_fast_cfg

grade-check-crossing-fast-cfg: grade-src
	@$(MAKE) --no-print-directory crossing-check $(GRADE_CROSSING) CROSSING_ARGS='$(GRADE_CROSSING_ARGS) $(CROSSING_FAST_CFG)' \
	  CROSSING_WORK=build/grade/crossing/1250mhz_fast_cfg

# the own RTL checks on the patched copy, with the copy's testbench, cases and
# bench runs
ECO_RTL_CHECKS = RTL_LIST=$(ECO_RTL_LIST) TESTBENCH=$(ECO_SRC)/tb TEST_CASES=$(ECO_SRC)/tests/cases RESET_FORMAT_WORK=$(ECO_WORK)/reset_format \
  DESIGN_JSON=$(ECO_SRC)/design.json XPROP_WORK=$(ECO_WORK)/xprop LATENCY_WORK=$(ECO_WORK)/latency

.PHONY: eco-check-rtl
eco-check-rtl: eco-src
	$(MAKE) --no-print-directory check-xprop check-latency $(ECO_RTL_CHECKS)

# the ECO's sign-off: its layout, its own checks on that layout, on the
# patched RTL and on the crossing, equivalence, the sign-off command and the
# views
.PHONY: eco-signoff
eco-signoff: eco
	$(MAKE) --no-print-directory eco-checks eco-check-rtl eco-check-crossing eco-check-crossing-fast-cfg eco-check-crossing-faults
	$(MAKE) --no-print-directory equivalence-eco equivalence-eco-fault
	signoff run signoff/osem_engine_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-views

# The port checks of the release 1.1 bench on a copy without the port mends,
# which passes only where each check fails with its own message: ports open at
# the edge at which a reset acts, the count scale of a waiting first beat, a
# command completed by a transfer across a configuration reset, and a format
# error at ERROR_COUNT 0xFFFF and just after a configuration reset. The link
# mend and its tests are left out with them, because both apply only on top
# of the port mends.
UNMENDED_WORK = build/eco/unmended
UNMENDED_SRC = $(UNMENDED_WORK)/src

.PHONY: eco-check-ports-unmended
eco-check-ports-unmended: TESTBENCH = $(UNMENDED_SRC)/tb
eco-check-ports-unmended:
	rm -rf $(UNMENDED_WORK) && mkdir -p $(UNMENDED_WORK)
	grep -v -x -e 'port_mends.patch' -e 'link_mend.patch' -e 'link_tests.patch' eco/series | sed 's|^|$(CURDIR)/eco/|' > $(UNMENDED_WORK)/series
	python3 eco/copy.py $(UNMENDED_WORK)/series $(UNMENDED_SRC)
	@status=0; for check in \
	  'registers 8:port open at the third clk edge' \
	  'registers 8:cfg_ack high at the third cfg_clk edge' \
	  'reset_core 6:count scale pass' \
	  'reset_cfg 7:ran across a configuration reset' \
	  'reset_cfg 7:after four errors taken' \
	  'errors 3:with ERROR_COUNT at 0xffff'; do \
	  run=$${check%%:*}; message=$${check#*:}; test=$${run% *}; seed=$${run#* }; log=$(UNMENDED_WORK)/$$test.log; \
	  if [ ! -s $$log ]; then \
	    timeout $(SIM_TIMEOUT) $(call simulate,osem_engine_tb,$$(cat $(UNMENDED_SRC)/rtl/files.f) $(MACRO_MODELS) \
	      $(UNMENDED_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv $(UNMENDED_SRC)/tb/osem_engine_tb.sv,+cases=$(UNMENDED_SRC)/tests/cases +test=$$test,$$seed) \
	      > $$log 2>&1; \
	  fi; \
	  if grep -q -F "$$message" $$log; then echo "$$test: fails as it must: $$(grep -m 1 -F "$$message" $$log | cut -c1-160)"; \
	  else echo "$$test: no failure with '$$message'"; status=1; fi; \
	done; [ $$status -eq 0 ] || { echo "port checks: a check passed on the copy without the mends"; exit 1; }

# The format error checks of the link mend on a copy without it, which passes
# only where each fails with its own message: errors taken around a
# configuration reset in reset_cfg, and errors counted at the start of a
# configuration reset in the crossing bench, every seed at the default cfg_clk
# and at 0.7 ns.
LINK_UNMENDED_WORK = build/eco/link_unmended
LINK_UNMENDED_SRC = $(LINK_UNMENDED_WORK)/src
LINK_UNMENDED_MESSAGE = format error counted around a configuration reset was lost
LINK_UNMENDED_KIND = format_error, configuration reset

.PHONY: eco-check-link-unmended
eco-check-link-unmended: TESTBENCH = $(LINK_UNMENDED_SRC)/tb
eco-check-link-unmended:
	rm -rf $(LINK_UNMENDED_WORK) && mkdir -p $(LINK_UNMENDED_WORK)
	grep -v -x 'link_mend.patch' eco/series | sed 's|^|$(CURDIR)/eco/|' > $(LINK_UNMENDED_WORK)/series
	python3 eco/copy.py $(LINK_UNMENDED_WORK)/series $(LINK_UNMENDED_SRC)
	-timeout $(SIM_TIMEOUT) $(call simulate,osem_engine_tb,$$(cat $(LINK_UNMENDED_SRC)/rtl/files.f) $(MACRO_MODELS) \
	  $(LINK_UNMENDED_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv $(LINK_UNMENDED_SRC)/tb/osem_engine_tb.sv,+cases=$(LINK_UNMENDED_SRC)/tests/cases +test=reset_cfg,7) \
	  > $(LINK_UNMENDED_WORK)/reset_cfg.log 2>&1
	-$(MAKE) --no-print-directory crossing-check CROSSING_SRC=$(LINK_UNMENDED_SRC) CROSSING_WORK=$(LINK_UNMENDED_WORK)/crossing \
	  > $(LINK_UNMENDED_WORK)/crossing.log 2>&1
	-$(MAKE) --no-print-directory crossing-check CROSSING_SRC=$(LINK_UNMENDED_SRC) CROSSING_WORK=$(LINK_UNMENDED_WORK)/crossing_fast_cfg \
	  CROSSING_ARGS='$(CROSSING_FAST_CFG)' > $(LINK_UNMENDED_WORK)/crossing_fast_cfg.log 2>&1
	@status=0; log=$(LINK_UNMENDED_WORK)/reset_cfg.log; \
	if grep -q -F "$(LINK_UNMENDED_MESSAGE)" $$log; then \
	  echo "reset_cfg: fails as it must, $$(grep -c '^BENCH FAIL.*$(LINK_UNMENDED_MESSAGE)' $$log) trials: $$(grep -m 1 '^BENCH FAIL.*$(LINK_UNMENDED_MESSAGE)' $$log | cut -c1-220)"; \
	else echo "reset_cfg: no failure with '$(LINK_UNMENDED_MESSAGE)'"; status=1; fi; \
	for run in crossing crossing_fast_cfg; do for seed in $(CROSSING_SEEDS); do \
	  line=$$(grep -h "^crossing: failures of kind $(LINK_UNMENDED_KIND):" $(LINK_UNMENDED_WORK)/$$run/seed_$$seed.log 2>/dev/null); \
	  if [ -n "$$line" ]; then echo "$$run seed $$seed: fails as it must: $$line"; \
	  else echo "$$run seed $$seed: no failure of kind $(LINK_UNMENDED_KIND)"; status=1; fi; \
	done; done; [ $$status -eq 0 ] || { echo "link checks: a check passed on the copy without the link mend"; exit 1; }
