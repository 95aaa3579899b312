# worst setup and hold slack at every port, from the routed block with its
# parasitics (READBACK_NETLIST) or from its Liberty model in a wrapper
# (READBACK_LIBERTY), at one corner, written to READBACK_PORTS; READBACK_LOADS
# adds a second SDC
set_thread_count $::env(VIEW_THREADS)
set started [clock seconds]
read_lef $::env(TECH_LEF)
if {[info exists ::env(READBACK_LIBERTY)]} {
  read_lef $::env(READBACK_LEF)
  if {[info exists ::env(READBACK_DRIVER_LIB)]} { read_liberty $::env(READBACK_DRIVER_LIB) }
  read_liberty $::env(READBACK_LIBERTY)
  read_verilog $::env(READBACK_WRAPPER)
  link_design $::env(VIEW_CELL)_wrapper
} else {
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
  read_verilog $::env(READBACK_NETLIST)
  link_design $::env(VIEW_CELL)
  read_spef $::env(VIEW_SPEF)
}
puts "loaded after [expr {[clock seconds] - $started}] s"

read_sdc $::env(VIEW_MODEL_SDC)
if {[info exists ::env(READBACK_LOADS)]} { read_sdc $::env(READBACK_LOADS) }
if {[info exists ::env(READBACK_DRIVERS)]} { read_sdc $::env(READBACK_DRIVERS) }
set_propagated_clock [all_clocks]

# the model carries the block's derates, so the top sets 1.0 on it
if {[info exists ::env(READBACK_LIBERTY)]} {
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$::env(VIEW_CELL)]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$::env(VIEW_CELL)]
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return "-" }
  format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# timing arcs of the model by port
set arcs {}
if {[info exists ::env(READBACK_LIBERTY)]} {
  foreach cell [get_lib_cells */$::env(VIEW_CELL)] {
    foreach arc_set [$cell timing_arc_sets] {
      foreach end {from to} {
        set port [$arc_set $end]
        if {$port ne "NULL"} { dict incr arcs [$port name] }
      }
    }
  }
}

set table [open $::env(READBACK_PORTS) w]
set data_inputs [all_inputs -no_clocks]
foreach port [all_inputs] {
  if {$port in $data_inputs} continue
  set name [get_full_name $port]
  puts $table "$name clock - - [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]"
}
foreach port $data_inputs {
  set name [get_full_name $port]
  puts $table "$name in [worst max -from $port] [worst min -from $port] [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $table "$name out [worst max -to $port] [worst min -to $port] [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]"
}
close $table
puts "ports timed after [expr {[clock seconds] - $started}] s"
