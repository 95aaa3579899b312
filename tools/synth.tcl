# gatesyn script: gatesyn tools/synth.tcl NETLIST REPORT_DIR STAGE_DIR
lassign $argv netlist reports stages
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

set files {}
set list [open $::env(SYNTH_FILE_LIST)]
set text [read $list]
close $list
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend files $line
}
read_rtl -top $::env(SYNTH_TOP) -parameter $::env(SYNTH_PARAMETERS) -ignore_assertions {*}$files

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the inner stages guide the equivalence check and leave the netlist as it is
file delete -force $stages
synthesize -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
