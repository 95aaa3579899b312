# worst setup and hold slack of the routed netlist and its parasitics under
# one set of constraints, at both corners; READBACK_SDC names a plain SDC,
# or else the project's SDC is sourced as the flow does
set_thread_count $::env(VIEW_THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_verilog $::env(READBACK_NETLIST)
link_design $::env(VIEW_CELL)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

if {[info exists ::env(READBACK_SDC)]} {
  read_sdc $::env(READBACK_SDC)
} else {
  set ::clock_tree_built 1
  source $::env(VIEW_CONSTRAINTS)
  set_propagated_clock [all_clocks]
}

proc worst {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "none" }
  format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

foreach corner {slow fast} {
  puts "slack $corner setup [worst $corner max] hold [worst $corner min]"
}
report_parasitic_annotation
