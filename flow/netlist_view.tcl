# the netlist view linked with one corner's libraries and parasitics
# (VIEW_LIBS, READBACK_NETLIST, VIEW_SPEF), for the sessions of the views
# that time the block from its netlist
set_thread_count $::env(VIEW_THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(READBACK_NETLIST)
link_design $::env(VIEW_CELL)
read_spef $::env(VIEW_SPEF)
