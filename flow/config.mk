export OSEM_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(OSEM_FLOW_DIR)cells.mk

export PLATFORM = asap7
export DESIGN_NAME = osem_engine
export DESIGN_NICKNAME = osem_engine

# synthesis runs ahead of the flow; its netlist and constraints are taken as they are
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/asap7/osem_engine/base/1_2_yosys.v
export SDC_FILE = $(OSEM_FLOW_DIR)../constraints/osem_engine.sdc
export SDC_FREE_SCAN = 1

# libraries: LVT first (flops, clock buffers, taps), then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_LIB_SLOW) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_LIB_FAST) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# floorplan: outline from the synthesized area, pins by side, scan swap
export PRE_FLOORPLAN_TCL = $(OSEM_FLOW_DIR)outline.tcl
export FOOTPRINT_TCL = $(OSEM_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(OSEM_FLOW_DIR)scan_swap.tcl
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 2.16

# the outline frozen with the RTL (263 x 177 um); later RTL fixes fill it a
# little more instead of moving every pin and macro
export FLOORPLAN_DIE = 262.926 177.120

# macros: two rows by query, channels on the pin side
export MACRO_PLACEMENT_TCL = $(OSEM_FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 11

# power grid
export PDN_TCL = $(OSEM_FLOW_DIR)pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(OSEM_FLOW_DIR)scan_stitch.tcl
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_CFG = 1

# clock tree: the SDC is read again after the tree, so that the port budgets
# follow the mean arrival, and timing is repaired only then
export OSEM_SDC = $(OSEM_FLOW_DIR)../constraints/osem_engine.sdc
export PRE_CTS_TCL = $(OSEM_FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(OSEM_FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# a leaf cluster 41 um tall along a ratio copy reached 64.6 ps of clock
# slew after routing at TT, against 60; clusters are kept small and the
# slew aim lowered
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -sink_clustering_max_diameter 25 -max_sink_slew 45

# own clock trunk on M6 and M7 at double width and spacing, with the tree
# builder below its taps and delay cells to even out the taps; left off,
# because the builder's own tree came out earlier and with less skew
export CLOCK_TRUNK = 0
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_SINKS = 1000
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CLOCK_TRIM_CELL = BUFx2_ASAP7_75t_L
export CLOCK_TRIM_STEP = 20
export CLOCK_TRUNK_LAYERS = M6-M7

# routing layers: signals on M2 to M7, supply up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(OSEM_FLOW_DIR)global_route.tcl
export ROUTING_THREADS = 8

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(OSEM_FLOW_DIR)layer_rc.tcl

# repair at both corners; the SDC already holds 8 ps of hold uncertainty,
# and a larger margin buffers nearly every scan shift path
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
