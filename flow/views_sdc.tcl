# the project's constraints of one mode as plain SDC, from the routed block
# with both corners loaded
set_thread_count $::env(VIEW_THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
if {[info exists ::env(VIEW_DEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  read_def $::env(VIEW_DEF)
} else {
  read_db $::env(VIEW_DATABASE)
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Port budgets count from the mean clock arrival of the built tree, so the
# written delays name a reference register. The model's constraints are
# written before the tree instead, with plain delays from the clock edge.
if {$::env(VIEW_TREE)} {
  set ::clock_tree_built 1
}
source $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
