include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the low-power build: spare cells placed ahead of scan stitching
export POST_GLOBAL_PLACE_TCL = $(OSEM_FLOW_DIR)spare_cells.tcl

# clock tree: each SRAM clock pin gets a driver of its own at the depth of
# its leaf, since the leaves by the macros keep few free registers here
export CLOCK_SRAM_CELL = BUFx6f_ASAP7_75t_L

# the router's timing repair rebuilt sl_out_ready's first logic with its port
# buffer in it, so every port buffer is held before global routing, as in the
# 1.25 GHz grade
export PRE_GLOBAL_ROUTE_TCL = $(OSEM_FLOW_DIR)port_buffers.tcl
