# Slews at the outputs of gates with an input held by the mode's case
# analysis, as sign-off's timer gives them, from the netlist view and one
# corner's parasitics under the model's constraints (no drivers, no loads, as
# the model is written). Sign-off's timer sets such an output's slew by every
# arc of the gate, the held input's included; the model's writer passes no
# slew through a held input, so it is given these (flow/views_timing.tcl).
# Writes HELD_SLEWS: pin, slew max rise, max fall, min rise, min fall (ps).
source [file join [file dirname [info script]] netlist_view.tcl]
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
# times the design, which propagates the case analysis
report_checks -path_delay max -group_path_count 1 > /dev/null

proc held {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# an output port's load is the top's, and the model's arcs take it as an index
proc drives_port {pin} {
  expr {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0}
}

set outputs {}
set held_inputs 0
foreach edge [join [get_timing_edges -of_objects [get_cells *]]] {
  if {[$edge sense] ni {positive_unate negative_unate non_unate}} continue
  set from [$edge from_pin]
  set to [$edge to_pin]
  if {![held $from] || [held $to]} continue
  incr held_inputs
  dict set outputs [get_full_name $to] $to
}

set table [open $::env(HELD_SLEWS).part w]
set written 0
set skipped 0
dict for {name pin} $outputs {
  if {[drives_port $pin]} { incr skipped; continue }
  set values {}
  foreach key {max_rise max_fall min_rise min_fall} {
    lappend values [format %.4f [get_property $pin slew_$key]]
  }
  puts $table "$name [join $values]"
  incr written
}
close $table
file rename -force $::env(HELD_SLEWS).part $::env(HELD_SLEWS)
puts "held slews: $held_inputs arcs from held inputs reach $written outputs, $skipped outputs on a port left out"
