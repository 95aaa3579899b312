# outline from the synthesized area: each flop counts as its scan twin,
# since the swap comes right after the floorplan, and the SRAMs count whole
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> size vt]} {
    set twin [$db findMaster SDFHx${size}_$vt]
    if {$twin ne "NULL"} { set master $twin }
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
}

# die is aspect wide and a margin larger than the core on each side; the
# margin is a whole number of sites, rows and M4 and M5 tracks (2.16 um), and
# the rows come in groups of eight, so that macros flush with either core
# edge keep their pins on tracks
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054

# (aspect * h - 2m) * (h - 2m) = core area, for the die height h
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {8 * round(($die_height - 2.0 * $margin) / $row_height / 8.0)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set sites [expr {round(($core_target / $core_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

# a frozen outline replaces the derived one
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  set sites [expr {$core_width / $site_width}]
  set rows [expr {$core_height / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 || round($rows) % 8 != 0} {
    puts "outline: frozen die $::env(FLOORPLAN_DIE) is not a whole number of sites and of eight-row groups inside the margin"
    exit 1
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "scan_flops $flops"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "core_um [format {%.3f %.3f} $core_width $core_height]"
puts $record "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $record "aspect [format %.3f [expr {$die_width / $die_height}]]"
puts $record "utilization_pct [format %.2f $start]"
close $record
puts "outline: cells [format %.1f $cell_area] um2 ($flops flops as scan flops), macros [format %.1f $macro_area] um2"
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA), start utilization [format %.2f $start]%"
