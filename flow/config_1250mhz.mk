include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the 1.25 GHz grade: the core clock at 800 ps in every stage that reads the
# constraints
export CORE_PERIOD_PS = 800

# clock tree: each SRAM clock pin gets a driver of its own at the depth of
# its leaf, as in the low-power build. Hung on the nearest leaf, the pins of
# ratio copy 3 and bank 0 shared BUFx4 drivers with six and five line and
# queue registers, which saw 68.6 ps of clock slew at TT after routing.
export CLOCK_SRAM_CELL = BUFx6f_ASAP7_75t_L

# the router's timing repair rebuilt mat_valid's first logic with its port
# buffer in it, so every port buffer is held before global routing
export PRE_GLOBAL_ROUTE_TCL = $(OSEM_FLOW_DIR)port_buffers.tcl
