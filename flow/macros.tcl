# macro rows: ratio copies flush with the north edge, image banks flush
# with the south edge, both R0 so that the pins face the channel to the west
source $::env(OSEM_FLOW_DIR)columns.tcl
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc um {value} {
  upvar dbu dbu
  expr {round($value * $dbu)}
}

foreach {row y} [list $copies $copy_y $banks $bank_y] {
  dict for {k inst} $row {
    set x [dict get $column_x $k]
    $inst setOrient R0
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at [format {%.3f %.3f} $x $y] R0"
  }
}

# halo round each macro
foreach inst [concat [dict values $copies] [dict values $banks]] {
  odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}

# soft blockages over the mouth of each pin channel, where its wires turn
# into the band; the placer keeps dense logic out, legalization may still
# put a few cells there
set mouth 4.0
dict for {k inst} $copies {
  set x [dict get $column_x $k]
  odb::dbBlockage_create $block [um [expr {$x - $channel}]] [um [expr {$copy_y - $mouth}]] [um [expr {$x - $halo}]] [um [expr {$copy_y + $mouth}]]
}
dict for {k inst} $banks {
  set x [dict get $column_x $k]
  set top [expr {$bank_y + $bank_height}]
  odb::dbBlockage_create $block [um [expr {$x - $channel}]] [um [expr {$top - $mouth}]] [um [expr {$x - $halo}]] [um [expr {$top + $mouth}]]
}
foreach blockage [$block getBlockages] { $blockage setSoft }
