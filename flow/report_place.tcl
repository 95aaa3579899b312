# placed timing at each corner, cell counts and utilization
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/place_summary.txt w]

foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst 0.0
    set total 0.0
    set ends 0
    with_output_to_variable text {
      report_checks -corner $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end
    }
    foreach line [split $text \n] {
      if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr ends
      }
    }
    puts $out "$corner $side wns [format %.1f $worst] tns [format %.1f $total] failing_endpoints $ends"
  }
}
with_output_to_variable text { report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance} -digits 1 }
set paths [open $::env(REPORTS_DIR)/place_paths_slow.txt w]
puts $paths $text
close $paths

set counts {}
set area 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    dict incr counts macro
    continue
  }
  set name [$master getName]
  set kind [expr {[regexp {^TAPCELL} $name] ? "tap" : [regexp {^SDF} $name] ? "scan_flop" : [regexp {^ICG} $name] ? "clock_gate" : [regexp {^(BUF|HB)} $name] ? "buffer" : [regexp {^INV} $name] ? "inverter" : "logic"}]
  dict incr counts $kind
  if {[regexp {_SL$} $name]} { dict incr counts slvt }
  dict incr counts cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict for {kind count} $counts { puts $out "cells $kind $count" }
puts $out "cell_area_um2 [format %.1f $area]"
puts $out "utilization_pct [format %.2f [expr {100.0 * ($area + $macros) / $core_area}]]"
close $out
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]
