# the worst setup and hold path from each port of PATH_PORTS, from the
# netlist and one corner's parasitics under PATH_SDC, with the clock paths
# expanded, for the comparison of a model's arcs with the block
source [file join [file dirname [info script]] netlist_view.tcl]
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

foreach port $::env(PATH_PORTS) {
  foreach side {max min} {
    report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2
  }
}
