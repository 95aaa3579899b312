# Liberty model of the routed block in one mode at one corner
set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

# the writer's own timer settings, so that it times as sign-off does
if {[info exists ::env(VIEW_TIMER_HOOK)]} { source $::env(VIEW_TIMER_HOOK) }

# sign-off's slews at the outputs of gates with a held input
# (flow/held_slews.tcl), given where the writer's own differ; every writer
# slew is read before the first is set, since each setting times again
set table [open $::env(VIEW_HELD_SLEWS)]
set rows {}
while {[gets $table line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name max_rise max_fall min_rise min_fall]} {
    error "views_timing: unparsed line in $::env(VIEW_HELD_SLEWS): $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "views_timing: no pin $name of $::env(VIEW_HELD_SLEWS) in the database"
  }
  foreach key {max_rise max_fall min_rise min_fall} theirs [list $max_rise $max_fall $min_rise $min_fall] {
    lappend rows [list $pin $name $key $theirs [get_property $pin slew_$key]]
  }
}
close $table
set given 0
set largest 0.0
set at "-"
foreach row $rows {
  lassign $row pin name key theirs ours
  if {abs($theirs - $ours) <= 0.05} continue
  lassign [split $key _] side edge
  set_assigned_transition -$edge -$side $theirs $pin
  incr given
  if {abs($theirs - $ours) > abs($largest)} {
    set largest [expr {$theirs - $ours}]
    set at "$name $key"
  }
}
puts [format "held slews: %d of %d given, largest change %+.2f ps at %s" $given [llength $rows] $largest $at]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIBERTY)
