# tool names and their own options; included by the Makefile

# synthesis: gatesyn runs tools/synth.tcl on the RTL list
SYNTH_EXE = /usr/local/bin/gatesyn
SYNTH_SCRIPT = $(CURDIR)/tools/synth.tcl
SYNTH_STAGES = $(FLOW_WORK)/synth/stages
SYNTH_RUN = $(SYNTH_EXE) --run-record $(SYNTH_REPORTS)/synth.run.json $(SYNTH_SCRIPT) $(SYNTH_NETLIST) $(SYNTH_REPORTS) $(SYNTH_STAGES)

# place and route: the stock flow runs its stages on laypnr
PNR_EXE = /usr/local/bin/laypnr
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

# the clock trunk's layer range, set by the layout tool's own command
export CLOCK_TRUNK_LAYER_HOOK = $(CURDIR)/tools/trunk_layers.tcl

# the project's own checks on a layout database
CHECK_RUNNER = $(PNR_EXE) -exit -no_splash

# laypnr's database does not open in openroad, so open views go by DEF
DEF_WRITER = $(PNR_EXE) -exit -no_splash
NETLIST_WRITER = $(PNR_EXE) -exit -no_splash

# hand-off views: abstract, netlists, the model's constraints and the timing
# models are written from laypnr's own database
VIEW_WRITER = $(PNR_EXE) -exit -no_splash
export VIEW_TIMER_HOOK = $(CURDIR)/tools/model_timer.tcl

# Each mode's SDC is written by openroad, from DEF, because laypnr runs the
# sign-off helper's public-command variant, which chose another reference
# register for clk than sign-off's openroad session does.
SDC_WRITER = /usr/local/bin/openroad -no_splash -exit
VIEWER = QT_QPA_PLATFORM=offscreen /usr/local/bin/openroad -no_splash -exit
CHECKER = /usr/local/bin/openroad -no_splash -exit
