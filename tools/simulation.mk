# the simulator and its own options; included by the Makefile

SIM_EXE = /usr/local/bin/poppy

# four-state run of a testbench, compiled and started at once; exit 1 on
# $error or a failed assertion
# $(call simulate,TOP,SOURCES,PLUSARGS,SEED), with the folders of SIM_INCLUDE searched for includes
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) $(addprefix +incdir+,$(SIM_INCLUDE)) --top $(1) --seed $(4) +seed=$(4) $(3) $(2)

# a netlist runs with the timing blocks of the cell models off
simulate_netlist = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --top $(1) --seed $(4) +seed=$(4) $(3) $(2)

# ratio and update latency against their bounds, and bank accesses that meet
# an update in flight, in every run of the bench at the first clock's period,
# through the probes inside the design
LATENCY_WORK = build/latency
LATENCY_RUNS = $(shell python3 -c "import json; [print(run.replace(' ', ',')) for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]")
LATENCY_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
.PHONY: check-latency
check-latency:
	@[ -n "$(RTL_FILES)" ] || { echo "check-latency: no RTL files in $(RTL_LIST)"; exit 1; }
	@[ -n "$(LATENCY_RUNS)" ] || { echo "check-latency: no bench runs in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(LATENCY_WORK)
	@status=0; for run in $(LATENCY_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); seed=$$(echo $$run | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(LATENCY_WORK)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --threads $(SIM_THREADS) $(addprefix +incdir+,$(SIM_INCLUDE)) --top osem_engine_tb --seed $${seed:-1} \
	    -DOSEM_PROBES -DOSEM_LATENCY_BOUNDS +cases=$(TEST_CASES) $$args +period_ns=$(LATENCY_PERIOD) \
	    $(RTL_FILES) $(MACRO_MODELS) $(TESTBENCH)/models/ICGx2_ASAP7_75t_L.sv $(TESTBENCH)/osem_engine_tb.sv \
	    > $$log 2>&1 || status=1; \
	  echo "$$args: $$(grep -h -e '^FIGURE .*latency' -e '^FIGURE bank_' $$log | tr '\n' ' ')$$(tail -1 $$log)"; \
	done; [ $$status -eq 0 ] || { echo "check-latency: a run failed, see $(LATENCY_WORK)"; exit 1; }
