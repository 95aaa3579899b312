# functional ECO on the routed database: the patch of flow/eco_patch.py is
# applied, the new cells are placed into the gaps of the fill without moving
# a start cell, clocked from the existing tree, stitched into the chains of
# their clock, repaired, routed incrementally and filled again
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# start cells with their placement status and hold flag
set ::eco_start [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_start $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] $net }

# the router and repair work from here on only on what changes
global_route -start_incremental

# patch procedures, called by the patch file
set ::eco_new {}
set ::eco_flops {}
set ::eco_removed {}
set ::eco_touched [dict create]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} { error "eco: cell $name exists" }
  lappend ::eco_new $inst
}

# a register keeps the synthesized name, with its brackets escaped as the
# netlist reader stores them, so that timing and parasitics find it by name
proc eco_flop {name master root_kind root} {
  set name [string map {[ \\[ ] \\]} $name]
  eco_cell $name $master
  lappend ::eco_flops [list [lindex $::eco_new end] $root_kind $root]
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} { error "eco: net $name exists" }
  dict set ::eco_touched $name 1
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
  return $iterm
}

proc eco_connect {inst_name pin net_name} {
  set net [eco_find_net $net_name]
  [eco_pin $inst_name $pin] connect $net
  dict set ::eco_touched $net_name 1
}

proc eco_move {inst_name pin net_name} {
  set iterm [eco_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  eco_connect $inst_name $pin $net_name
}

# An output port keeps its net and its buffer, which are held from change,
# so that the port's name, pin and drive stay. The new driver takes the
# buffer's input.
proc eco_port {port net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set buffer NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "eco: port $port is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  dict set ::eco_touched [[$input getNet] getName] 1
  $input disconnect
  $input connect [eco_find_net $net_name]
  $buffer setDoNotTouch $held
  dict set ::eco_touched $net_name 1
  dict set ::eco_port_buffers [$buffer getName] 1
}

# the patch removes a port's buffer with the port's old driver, but the
# buffer stays in front of the port
set ::eco_port_buffers [dict create]
proc eco_remove {inst_name} {
  if {[dict exists $::eco_port_buffers $inst_name]} {
    puts "eco: $inst_name stays as its port's buffer"
    return
  }
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} { error "eco: no cell $inst_name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::eco_touched [$net getName] 1 }
  }
  lappend ::eco_removed $inst_name
  dict unset ::eco_start $inst
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# nets left without a pin go with the removed cells
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco_touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $::eco_new] cells added, [llength $::eco_removed] removed, [dict size $::eco_touched] nets touched"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new cells start at the centre of the placed pins they join, a few rounds
# so that cells joined only to new cells follow; a net of more than 40 pins
# counts only from the fifth round, by its driver
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $::eco_new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 40} {
        if {$round < 4} continue
        set others [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {![dict exists $placed $neighbour] && ![dict exists $::eco_start $neighbour]} continue
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $::eco_new {
  if {![dict exists $placed $inst]} { error "eco: [$inst getName] joins no placed cell" }
}

# clock: the leaf net of the nearest flop on the same root
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] port [$bterm getName]] }
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} { return {} }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set above [clock_root [[$driver findITerm CLK] getNet]]
      return [list gate [$driver getName] port [lindex $above 3]]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return {}
}

set leaf_root [dict create]
set flops_by_root [dict create]
set domain_of [dict create]
foreach inst [dict keys $::eco_start] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} continue
  if {![dict exists $leaf_root $leaf]} { dict set leaf_root $leaf [clock_root $leaf] }
  lassign [dict get $leaf_root $leaf] kind root - domain
  dict lappend flops_by_root "$kind $root" $inst
  dict set domain_of $inst $domain
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  foreach other $candidates {
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The new flops of one leaf get a copy of that leaf's driver on the driver's
# own input net, so the leaf keeps its load and the start flops on it keep
# their clock arrival; a leaf with 16 more flops came 4 ps later and took the
# hold slack of start paths below that of release 1.0.
set leaf_groups [dict create]
foreach entry $::eco_flops {
  lassign $entry inst kind root
  if {![dict exists $flops_by_root "$kind $root"]} { error "eco: no flop on the clock of $kind $root" }
  set neighbour [nearest $inst [dict get $flops_by_root "$kind $root"]]
  set leaf [[$neighbour findITerm CLK] getNet]
  dict lappend leaf_groups $leaf $inst
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set ::eco_touched [[[$neighbour findITerm SE] getNet] getName] 1
  dict set domain_of $inst [dict get $domain_of $neighbour]
}

set clock_copies 0
set clock_parents [dict create]
dict for {leaf group} $leaf_groups {
  set driver [driver_inst $leaf]
  if {$driver eq "NULL"} { error "eco: leaf [$leaf getName] has no driver" }
  incr clock_copies
  set copy [odb::dbInst_create $block [$driver getMaster] "${prefix}clock_buffer$clock_copies"]
  set net [odb::dbNet_create $block "${prefix}clock_net$clock_copies"]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $pin] connect $net
    } else {
      [$copy findITerm $pin] connect [$iterm getNet]
      dict set ::eco_touched [[$iterm getNet] getName] 1
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK}} {
        dict set clock_parents [$iterm getNet] 1
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    [$inst findITerm CLK] connect $net
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $copy setPlacementStatus PLACED
  lappend ::eco_new $copy
  dict set ::eco_touched [$net getName] 1
  puts "eco: [llength $group] flops on [$net getName], a copy of [$driver getName] ([[$driver getMaster] getName]) beside leaf [$leaf getName]"
}

# scan: each new flop goes into its clock's chain after the nearest start
# flop of that clock. It takes over the scan input of the flop next in the
# chain (or the buffer ahead of the scan-out port), with that input's hold
# buffers, and drives that input itself.
proc chain_successor {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {[llength [[$out getNet] getBTerms]]} { return $iterm }
        lappend queue [$out getNet]
      }
    }
  }
  error "eco: no chain successor after [$flop getName]"
}

set chain_after [dict create]
set domain_flops [dict create]
dict for {inst domain} $domain_of {
  if {[dict exists $::eco_start $inst]} { dict lappend domain_flops $domain $inst }
}
foreach entry $::eco_flops {
  set inst [lindex $entry 0]
  set domain [dict get $domain_of $inst]
  set previous [nearest $inst [dict get $domain_flops $domain]]
  while {[dict exists $chain_after $previous]} { set previous [dict get $chain_after $previous] }
  set successor [chain_successor $previous]
  set link [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  dict set chain_after $previous $inst
  dict set ::eco_touched [$link getName] 1
  dict set ::eco_touched [[[$inst findITerm QN] getNet] getName] 1
  puts "eco: [$inst getName] in the $domain chain after [$previous getName]"
}

# room: the fill goes and comes back after routing. The fill cells are named
# by row and site, so every gap that no new cell takes gets its old fill again.
remove_fillers
set live [dict create]
foreach inst [$block getInsts] { dict set live $inst 1 }
foreach inst [dict keys $::eco_start] {
  if {![dict exists $live $inst]} { dict unset ::eco_start $inst }
}

# start cells stay where they are
foreach inst [$block getInsts] {
  if {[dict exists $::eco_start $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# timing repair reaches only the new logic: start cells and the nets that
# keep their pins are held
foreach inst [dict keys $::eco_start] { $inst setDoNotTouch 1 }
dict for {name net} $start_nets {
  if {![dict exists $::eco_touched $name] && [$block findNet $name] ne "NULL"} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
# new paths are held to a wider margin than the flow's, because sign-off read
# hold 1.4 ps below the estimate here
repair_design_helper
repair_timing_helper -setup
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_timing_helper -hold

# The copies load the nets above the leaves, so the start flops below them
# clock a little later. Their data nets are freed for a second hold repair,
# to a margin that keeps their paths above the worst hold of release 1.0.
set later_flops [dict create]
set queue [dict keys $clock_parents]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[dict exists $::eco_start $inst]} { dict set later_flops $inst 1 }
    } elseif {[regexp {^(BUF|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
}
foreach inst [dict keys $later_flops] {
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
}
puts "eco: [dict size $later_flops] start flops below the nets that feed the clock copies"
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_START_HOLD_MARGIN)
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# wires of every net whose pins changed are routed again
foreach inst [$block getInsts] {
  if {![dict exists $::eco_start $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::eco_touched [$net getName] 1 }
    }
  }
}
set rerouted 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
dict for {inst state} $::eco_start { $inst setDoNotTouch [lindex $state 1] }

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# gaps filled again, start cells free again
filler_placement $::env(FILL_CELLS)
dict for {inst state} $::eco_start { $inst setPlacementStatus [lindex $state 0] }
global_connect
check_placement -verbose

# cells of the ECO, fill aside, for the records and the picture
set list [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $::eco_start $inst] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $list [$inst getName]
  }
}
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
