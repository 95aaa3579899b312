# placed layout picture from the DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# without the GUI the display controls are fixed, so the supply straps are
# taken out of this copy to show cells, macros, blockages and pins
foreach net [$block getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# cells named in PICTURE_MARK are drawn as M3 obstructions 4 um wider on
# each side, since the image shows no highlight without the GUI, and the
# signal wires and fill are left out so that they show
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  set halo [ord::microns_to_dbu 4]
  set mark_layer [[[ord::get_db] getTech] findLayer M3]
  set list [open $::env(PICTURE_MARK)]
  set names [split [string trim [read $list]] \n]
  close $list
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no cell $name to mark" }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $mark_layer [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
  puts "picture: [llength $names] cells marked"
}

set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 900.0}] $::env(PICTURE)
