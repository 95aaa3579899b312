include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the 1.25 GHz grade: the core clock at 800 ps in every stage that reads the
# constraints
export CORE_PERIOD_PS = 800

# the router's timing repair rebuilt mat_valid's first logic with its port
# buffer in it, so every port buffer is held before global routing
export PRE_GLOBAL_ROUTE_TCL = $(OSEM_FLOW_DIR)port_buffers.tcl
