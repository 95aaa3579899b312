# parasitics of the routed layout for one corner
set_thread_count $::env(EXTRACT_THREADS)
read_db $::env(EXTRACT_DATABASE)

define_process_corner -ext_model_index $::env(EXTRACT_MODEL) $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
