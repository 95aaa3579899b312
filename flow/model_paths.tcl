# the worst setup and hold path from each port of PATH_PORTS, from the
# netlist and one corner's parasitics under PATH_SDC, with the clock paths
# expanded, for the comparison of a model's arcs with the block
set_thread_count $::env(VIEW_THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(READBACK_NETLIST)
link_design $::env(VIEW_CELL)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

foreach port $::env(PATH_PORTS) {
  foreach side {max min} {
    report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2
  }
}
