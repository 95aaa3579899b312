# the simulator and its own options; included by the Makefile

SIM_EXE = /usr/local/bin/poppy

# four-state run of a testbench, compiled and started at once; exit 1 on
# $error or a failed assertion
# $(call simulate,TOP,SOURCES,PLUSARGS,SEED), with the folders of SIM_INCLUDE searched for includes
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) $(addprefix +incdir+,$(SIM_INCLUDE)) --top $(1) --seed $(4) +seed=$(4) $(3) $(2)

# a netlist runs with the timing blocks of the cell models off
simulate_netlist = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --top $(1) --seed $(4) +seed=$(4) $(3) $(2)
