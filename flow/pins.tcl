# pins by side: stream and clock west, slice south, register port and status
# at the west end of north, test east
source $::env(OSEM_FLOW_DIR)columns.tcl
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc bus_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> abase abit
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> bbase bbit
    if {$abase ne $bbase} { return [string compare $abase $bbase] }
    if {$abit eq ""} { set abit 0 }
    if {$bbit eq ""} { set bbit 0 }
    expr {$abit - $bbit}
  }}} $names
}

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  bus_order $names
}

# spreads names evenly over spans {{from to} ..} along one edge
proc spread {names spans layer edge fixed} {
  set total 0.0
  foreach span $spans { set total [expr {$total + [lindex $span 1] - [lindex $span 0]}] }
  set step [expr {$total / [llength $names]}]
  set at [expr {$step / 2.0}]
  foreach name $names {
    set offset $at
    foreach span $spans {
      lassign $span from to
      if {$offset < $to - $from} { set position [expr {$from + $offset}]; break }
      set offset [expr {$offset - ($to - $from)}]
    }
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $fixed] -force_to_die_boundary
    }
    set at [expr {$at + $step}]
  }
}

# west: the matrix stream, with clock and reset in the middle
set stream [ports_like $block {mat_*}]
set middle [expr {[llength $stream] / 2}]
set west [concat [lrange $stream 0 [expr {$middle - 1}]] {clk rst_n} [lrange $stream $middle end]]
spread [lreverse $west] [list [list [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]]] M4 west 0.0

# south: the slice port, between the image banks
set spans {}
set from [expr {$core_x0 + 1.0}]
for {set k 0} {$k < 4} {incr k} {
  set x [dict get $column_x $k]
  lappend spans [list $from [expr {$x - $halo}]]
  set from [expr {$x + $bank_width + $halo}]
}
lappend spans [list $from [expr {$core_x1 - 1.0}]]
spread [ports_like $block {sl_*}] $spans M5 south 0.0

# north: register port and status, west of the first ratio copy
set north [concat [ports_like $block {cfg_*}] [ports_like $block {stat_*}]]
spread $north [list [list [expr {$core_x0 + 1.0}] [expr {[dict get $column_x 0] - $halo}]]] M5 north $die_y1

# east: test pins between the macro rows
set test [concat [ports_like $block {scan_en test_mode}] [ports_like $block {scan_in* scan_out*}]]
spread $test [list [list [expr {$bank_y + $bank_height + $halo}] [expr {$copy_y - $halo}]]] M4 east $die_x1
