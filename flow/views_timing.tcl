# Liberty model of the routed block in one mode at one corner
set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

# the writer's own timer settings, so that it times as sign-off does
if {[info exists ::env(VIEW_TIMER_HOOK)]} { source $::env(VIEW_TIMER_HOOK) }

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIBERTY)
