include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the 1.25 GHz grade: the core clock at 800 ps in every stage that reads the
# constraints
export CORE_PERIOD_PS = 800
