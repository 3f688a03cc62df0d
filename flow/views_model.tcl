# ==============================================================================
# views_model.tcl          Timing model of one mode and corner
# ==============================================================================

# Each model runs in a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output and hides hold misses
# at the top
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set views   $::env(VIEWS)
set name    $::env(VIEW_NAME)
set_thread_count $::env(THREADS)

read_db $results/12_fill.odb
read_spef $views/${name}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints are a copy without set_driving_cell, since the model would
# otherwise count the clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name mou_${mode}_$corner -cell_name mou $views/${name}_${mode}_$corner.lib
