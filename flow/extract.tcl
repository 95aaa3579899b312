# parasitics of the routed layout for one corner, from the final DEF
set_thread_count $::env(EXTRACT_THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# the technology LEF gives the cuts no resistance, so each cut layer takes
# the platform's own value (kohm in its RC settings) before extraction
set settings [open $::env(EXTRACT_PLATFORM_RC)]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index $::env(EXTRACT_MODEL) $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
