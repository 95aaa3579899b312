# abstract and netlists of the routed block
set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEW_DATABASE)

# Every layer in use is blocked over the whole block, because the grid and
# the signal wiring leave no track over it that the top could safely use.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)

# physical cells stay in the supply netlist, which LVS compares to the GDS
write_verilog -include_pwr_gnd $::env(VIEW_NETLIST_SUPPLY)
