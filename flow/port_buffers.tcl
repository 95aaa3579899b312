# Every switching port reaches its logic through one buffer, which is held
# from repair before global routing. The router's timing repair may otherwise
# rebuild a port's first cone of logic with the port's buffer in it, as it
# did to mat_valid in the grade with the port mends.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set clock_ports {clk cfg_clk}
set added 0
set held 0

proc port_buffer {iterms} {
  if {[llength $iterms] != 1} { return NULL }
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
  return NULL
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $port in $clock_ports} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set near {}
  foreach iterm [$net getITerms] {
    if {$input != [$iterm isOutputSignal]} { lappend near $iterm }
  }
  if {[llength $near] == 0} continue
  set buffer [port_buffer $near]
  if {$buffer eq "NULL"} {
    # a new buffer at the pin takes the port's logic onto a net of its own
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
    puts "port buffer: $port had [llength $near] cells at its pin, now port_buffer_$name"
  }
  $buffer setDoNotTouch 1
  incr held
}
puts "port buffers: $held held, $added of them new"

if {$added} {
  detailed_placement
  check_placement -verbose
}
