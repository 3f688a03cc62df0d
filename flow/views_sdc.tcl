# ==============================================================================
# views_sdc.tcl            Constraints of one mode for hand-off
# ==============================================================================

set corners SS
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set views   $::env(VIEWS)
set name    $::env(VIEW_NAME)
set mode    $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

read_db $results/12_fill.odb

# Port budgets refer to the register nearest the tree's mean arrival, which is
# chosen on the extracted slow corner, as the flow chose it
read_spef $views/${name}_SS.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc $views/${name}_$mode.sdc
