# scan swap: every flop becomes its scan twin of the same drive and flavour,
# under its own name; scan enable joins at once, scan inputs are stitched
# after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set unswapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF[HL]Q} $name]} continue
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_$vt]
    if {$twin ne "NULL"} {
      lappend flops $inst $twin
      continue
    }
  }
  lappend unswapped "[$inst getName] ($name)"
}
if {[llength $unswapped]} {
  error "scan swap: no scan twin for [llength $unswapped] flops, such as [lrange $unswapped 0 4]"
}

# the twin has the pins of the flop plus SE and SI, so swapMaster refuses it
# and the flop is made anew
foreach {inst twin} $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  if {$dont_touch} { $scan setDoNotTouch 1 }
}
puts "scan swap: [expr {[llength $flops] / 2}] flops swapped"
