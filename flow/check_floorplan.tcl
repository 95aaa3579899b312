# holds the placed design and the flow settings to the floorplan and scan
# targets; prints each miss and exits 1 if there is any
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set checks 0

proc expect {condition text} {
  global misses checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "MISS: $text"
    incr misses
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# flow settings
set settings {}
foreach path $::env(FLOW_CONFIG) {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
  }
  close $config
}
expect {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signals route up to M7 (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
expect {[dict get $settings FLOORPLAN_UTILIZATION] == 53} "outline from 53% utilization"
expect {[dict get $settings FLOORPLAN_ASPECT] == 1.5} "outline aspect 1.5"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect - 1.5) < 0.02} "die aspect [format %.3f $aspect]"

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
expect {$placed >= 52.5 && $placed <= 62.0} "placed utilization [format %.1f $placed]% (53% at the floorplan, repair and taps add up to 9 points)"
if {[info exists ::env(OUTLINE_RECORD)] && [file exists $::env(OUTLINE_RECORD)]} {
  set record [open $::env(OUTLINE_RECORD)]
  set start [lindex [regexp -inline -line {^utilization_pct (\S+)} [read $record]] 1]
  close $record
  # the outline of release 1.0 was sized at 53%; a later build in that
  # outline starts where its area puts it (the low-power build 51.6%, the
  # grade with the port mends 53.6%)
  expect {$start >= 50.0 && $start <= 54.0} "floorplan utilization $start% from the synthesized area with scan flops (50 to 54% in the outline of release 1.0)"
}

# macros: two rows of four, R0, flush with their edges, columns aligned
set copies {}
set banks {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_store\\?\[([0-3])\\?\]\.u_ratio_store} $name -> k] && [[$inst getMaster] getName] eq "fakeram7_64x256"} {
    dict set copies $k $inst
  } elseif {[regexp {g_bank\\?\[([0-3])\\?\]\.u_bank_port} $name -> k] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set banks $k $inst
  } else {
    expect 0 "macro $name belongs to no column"
  }
}
expect {[dict size $copies] == 4 && [dict size $banks] == 4} "four ratio copies and four image banks"
set halo 2.0
set channel [dict get $settings MACRO_CHANNEL]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  expect {[$inst getOrient] eq "R0"} "$name orientation [$inst getOrient]"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
  set halo_box [$inst getHalo]
  expect {$halo_box ne "NULL" && abs([um [$halo_box xMin]] - $halo) < 0.01 && abs([um [$halo_box yMax]] - $halo) < 0.01} "$name has a 2 um halo"

  # pin channel to the west: no other macro within it
  set west [expr {[um [$box xMin]] - $channel + 0.5}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set overlap [expr {[um [$obox xMax]] > $west && [um [$obox xMin]] < [um [$box xMin]] && [um [$obox yMax]] > [um [$box yMin]] && [um [$obox yMin]] < [um [$box yMax]]}]
    if {$overlap} { expect 0 "$name channel holds [$other getName]" }
  }
  expect {[um [$box xMin]] - $core_x0 >= $channel - 0.5} "$name has its [format %.1f [expr {[um [$box xMin]] - $core_x0}]] um or more to the core edge on the pin side"
}
dict for {k inst} $copies {
  set box [$inst getBBox]
  expect {abs([um [$box yMax]] - $core_y1) < 0.01} "ratio copy $k flush with the north core edge"
  if {[dict exists $banks $k]} {
    set bank [[dict get $banks $k] getBBox]
    expect {abs([$bank xMin] - [$box xMin]) <= 1} "image bank $k under ratio copy $k"
    expect {abs([um [$bank yMin]] - $core_y0) < 0.01} "image bank $k flush with the south core edge"
  }
}
if {[dict exists $copies 3]} {
  expect {abs([um [[[dict get $copies 3] getBBox] xMax]] - $core_x1) < 0.01} "north row ends at the east core edge"
}

# keep-outs: no standard cell in a halo, soft blockages over the channel mouths
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set grow [expr {round($halo * $dbu) - 1}]
    if {[$box xMax] > [$mbox xMin] - $grow && [$box xMin] < [$mbox xMax] + $grow && [$box yMax] > [$mbox yMin] - $grow && [$box yMin] < [$mbox yMax] + $grow} {
      incr intruders
      if {$intruders <= 3} { puts "  [$inst getName] lies in the halo of [$macro getName]" }
    }
  }
}
expect {$intruders == 0} "no standard cell within the 2 um halos ($intruders found)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
expect {$soft >= 8} "soft blockages over the eight channel mouths ($soft)"

# pins by side, on M4 (east, west) and M5 (north, south)
set first_copy_x [expr {[dict exists $copies 0] ? [um [[[dict get $copies 0] getBBox] xMin]] : $core_x1}]
set sides {west {mat_* clk rst_n} south {sl_*} north {cfg_* stat_*} east {scan_* test_mode}}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  set side [expr {$x <= $core_x0 ? "west" : $x >= $core_x1 ? "east" : $y <= $core_y0 ? "south" : $y >= $core_y1 ? "north" : "inside"}]
  set ok [expr {$side eq $want && $layer eq [dict get {west M4 east M4 north M5 south M5 inside -} $side]}]
  if {$ok && $want eq "north" && $x > $first_copy_x} { set ok 0 }
  if {!$ok} { lappend wrong "$name ($side, $layer)" }
}
expect {[llength $wrong] == 0} "every pin on its side and layer[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"
set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] } }
  }
  expect {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"} "$net block pins on M9 ([lsort -unique $layers])"
}

# signal nets: no pin or wire above M7
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
        && [[$decoder getLayer] getName] in {M8 M9}} {
      incr high
    }
  }
}
expect {$high == 0} "no signal wire above M7"

# scan chains
source [file join [file dirname [info script]] netlist_walk.tcl]
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return [list port $what] }
    if {$kind ne "inst"} { return {none {}} }
    if {[is_scan_flop $what]} { return [list flop $what] }
    if {![is_repeater $what]} { return {logic {}} }
    set net [input_net $what]
  }
  return {none {}}
}

set all_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} { incr all_flops }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { expect 0 "[$inst getName] is no scan flop" }
}
set on_chains 0
set domains {}
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} { expect 0 "scan_in\[$k\] exists"; continue }
  set loads [shift_loads [$port getNet]]
  set length 0
  set roots {}
  set end ""
  set last ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set last [lindex $loads 0 1]
    if {[info exists seen($last)]} break
    set seen($last) 1
    incr length
    lappend roots [clock_root [$last findITerm CLK]]
    set loads [shift_loads [[$last findITerm QN] getNet]]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} { set end [lindex $loads 0 1] }
  set roots [lsort -unique $roots]
  expect {$end eq "scan_out\[$k\]" && $length > 0} "chain $k runs from scan_in\[$k\] through $length flops to scan_out\[$k\] (ends at '$end')"
  expect {[llength $roots] == 1} "chain $k stays in one clock domain ($roots)"
  lappend domains [lindex $roots 0]
  incr on_chains $length
  if {$last ne ""} {
    lassign [data_source [$last findITerm D]] kind what
    set first_stage [expr {$kind eq "port" || ($kind eq "flop" && [clock_root [$what findITerm CLK]] ne [lindex $roots 0])}]
    expect {!$first_stage} "chain $k does not end on a first synchronizer stage ([$last getName])"
  }
}
expect {[llength [lsearch -all $domains clk]] == 7 && [llength [lsearch -all $domains cfg_clk]] == 1} "seven chains on clk and one on cfg_clk"
expect {$on_chains == $all_flops} "every scan flop on a chain ($on_chains of $all_flops)"

puts "floorplan check: $checks checks, $misses missed"
if {$misses} { exit 1 }
exit 0
