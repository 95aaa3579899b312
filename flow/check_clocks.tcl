# clock insertion delay and skew at every flop and SRAM clock pin, for one
# mode and one corner; exits 1 on a miss
lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit
set mode $::env(MODE)
set corner $::env(CLOCK_CORNER)

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DATABASE)
source $::env(CLOCK_RC)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(OSEM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock pins, SRAMs included
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pins [get_pins [$inst getName]/clk]
  }
}

set arrivals [dict create]
foreach pin [lsort -unique $pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_property $clock name] [get_property $pin arrival_max_rise]
  }
}

set failed 0
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clocks %-5s %-4s %-7s pins %5d insertion %6.1f .. %6.1f ps skew %5.1f ps (limits %s %s) %s" \
    $mode $corner $clock [llength $values] $earliest $latest $skew $insertion_limit $skew_limit $verdict]
}
exit $failed
