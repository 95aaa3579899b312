# a netlist view linked against the cells: instances, physical cells, ports
# and supply pins tied to their nets
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(READBACK_NETLIST)
link_design $::env(VIEW_CELL)

set block [ord::get_db_block]
set physical 0
set supply_pins 0
set tied 0
set macro_open 0
foreach inst [$block getInsts] {
  if {[string match {TAPCELL*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]] \
      || [string match {DECAP*} [[$inst getMaster] getName]]} {
    incr physical
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr tied
    } elseif {[[$inst getMaster] isBlock]} {
      # the SRAM Liberty has no supply pins, so the linker drops their
      # connections; they are counted apart
      incr macro_open
    }
  }
}
puts "netlist instances [llength [$block getInsts]] physical $physical ports [llength [$block getBTerms]] supply_pins $supply_pins tied $tied macro_open $macro_open"
