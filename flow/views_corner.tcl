# ==============================================================================
# views_corner.tcl         Parasitics and timing model of one corner
# ==============================================================================

# Each corner runs in a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output and hides hold misses
# at the top
set corner  $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set views   $::env(VIEWS)
set_thread_count $::env(THREADS)

read_db $results/12_fill.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's extraction rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mou_$corner.spef
read_spef $views/mou_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The constraints are a copy without set_driving_cell, since the model would
# otherwise count the clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_timing_model -library_name mou_$corner -cell_name mou $views/mou_$corner.lib
