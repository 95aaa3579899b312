# the abstract against the routed layout: size, pins by name, layer and side,
# obstructions and supply pins
read_lef $::env(TECH_LEF)
read_lef $::env(READBACK_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(READBACK_DEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
if {$master eq "NULL"} {
  puts "readback lef: FAIL, no macro $::env(VIEW_CELL) in $::env(READBACK_LEF)"
  exit 1
}
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

proc side {box width height} {
  set sides {}
  if {[$box xMin] <= 0} { lappend sides W }
  if {[$box xMax] >= $width} { lappend sides E }
  if {[$box yMin] <= 0} { lappend sides S }
  if {[$box yMax] >= $height} { lappend sides N }
  if {![llength $sides]} { return inside }
  join $sides ""
}

# pins of the layout, moved to the die's origin
set layout {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set moved [odb::Rect]
      $moved init [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
      lappend shapes "[[$box getTechLayer] getName]:[side $moved $width $height]"
    }
  }
  dict set layout [$bterm getName] [lsort -unique $shapes]
}

set abstract {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes "[[$box getTechLayer] getName]:[side $box [$master getWidth] [$master getHeight]]"
    }
  }
  dict set abstract [$mterm getName] [lsort -unique $shapes]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes { dict set supply_layers [$mterm getName] [lindex [split $shape :] 0] 1 }
  }
}

set problems {}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend problems "size [$master getWidth]x[$master getHeight] against the die's ${width}x${height}"
}
dict for {name shapes} $layout {
  if {![dict exists $abstract $name]} {
    lappend problems "pin $name missing"
  } elseif {[dict get $abstract $name] ne $shapes} {
    lappend problems "pin $name [dict get $abstract $name] against $shapes in the layout"
  }
}
dict for {name shapes} $abstract {
  if {![dict exists $layout $name]} { lappend problems "pin $name not in the layout" }
}

# every signal layer must be blocked over the whole block
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set blocked [$layer getName] 1
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} { lappend problems "$layer not blocked" }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [dict keys [dict get $supply_layers $supply]] ne "M9"} {
    lappend problems "supply $supply not on M9 alone"
  }
}

set sides {}
dict for {name shapes} $abstract {
  foreach shape $shapes { dict incr sides $shape }
}
puts "lef size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [dict size $abstract] pins, layout [dict size $layout] pins"
dict for {shape count} $sides { puts "lef pins on $shape: $count" }
puts "lef blocked layers: [lsort [dict keys $blocked]]"
foreach problem [lrange $problems 0 19] { puts "lef problem: $problem" }
if {[llength $problems]} {
  puts "readback lef: FAIL, [llength $problems] problems"
  exit 1
}
puts "readback lef: pass, [dict size $abstract] pins equal to the layout's by name, layer and side, M1 to M7 blocked, supplies on M9"
