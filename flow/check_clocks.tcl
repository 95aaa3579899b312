# clock insertion delay and skew at every flop, clock gate and SRAM clock
# pin, for one mode and one corner; exits 1 on a miss
lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit
set mode $::env(MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# routed wires are timed on the corner's extraction, never on estimates,
# so a missing or older SPEF stops the check
if {$routed} {
  set spef $::env(CLOCK_SPEF)
  if {![file exists $spef]} {
    puts "clocks $mode $corner: no SPEF $spef for the routed database (make spef)"
    exit 1
  }
  if {[file mtime $spef] < [file mtime $database]} {
    puts "clocks $mode $corner: $spef is older than $database (make spef)"
    exit 1
  }
  set parasitics spef
} else {
  source $::env(CLOCK_RC)
  set_wire_rc -clock -layer M5
  set parasitics estimate
}

set ::clock_tree_built 1
source $::env(OSEM_SDC)
set_propagated_clock [all_clocks]

# the SDC sets loads, so the SPEF is read after it
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# clock pins by kind; the skew limit holds at flops and SRAMs, and the
# clock gates, which sit higher in the tree, are held to the insertion limit
set kinds [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend kinds sram $pin
  } else {
    dict lappend kinds flop $pin
  }
}
dict set kinds gate [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]

# a leaf clock net that the SPEF lacks would be timed without wire
if {$routed} {
  set bare {}
  foreach net [get_nets -of_objects [concat {*}[dict values $kinds]]] {
    if {[get_property $net wire_capacitance] <= 0} { lappend bare [get_full_name $net] }
  }
  set bare [lsort -unique $bare]
  if {[llength $bare]} {
    puts "clocks $mode $corner: [llength $bare] clock nets have no parasitics in $spef, [lrange $bare 0 4]"
    exit 1
  }
}

set arrivals [dict create]
set unclocked 0
dict for {kind pins} $kinds {
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { incr unclocked }
    foreach clock $clocks {
      dict lappend arrivals [get_property $clock name] $kind [get_property $pin arrival_max_rise]
    }
  }
}

set failed 0
if {$unclocked} {
  puts "clocks $mode $corner: $unclocked clock pins see no clock"
  set failed 1
}
foreach clock [all_clocks] {
  if {![dict exists $arrivals [get_property $clock name]]} {
    puts "clocks $mode $corner: [get_property $clock name] reaches no clock pin"
    set failed 1
  }
}
dict for {clock pairs} $arrivals {
  set sinks {}
  set gates {}
  set counts [dict create flop 0 sram 0 gate 0]
  foreach {kind arrival} $pairs {
    dict incr counts $kind
    if {$kind eq "gate"} { lappend gates $arrival } else { lappend sinks $arrival }
  }
  set sinks [lsort -real $sinks]
  set earliest [lindex $sinks 0]
  set latest [lindex $sinks end]
  set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  set gate_range "-"
  if {[llength $gates]} {
    set gates [lsort -real $gates]
    set gate_range [format "%.1f..%.1f" [lindex $gates 0] [lindex $gates end]]
  }
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit || ([llength $gates] && [lindex $gates end] > $insertion_limit)} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clocks %-7s %-5s %-4s %-8s flops %5d srams %d gates %d insertion %5.1f %5.1f %5.1f ps skew %5.1f ps gates %s ps limits %s %s %s" \
    $clock $mode $corner $parasitics [dict get $counts flop] [dict get $counts sram] [dict get $counts gate] \
    $earliest $mean $latest $skew $gate_range $insertion_limit $skew_limit $verdict]
}
exit $failed
