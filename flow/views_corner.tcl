# ==============================================================================
# views_corner.tcl         Extracted parasitics of one corner
# ==============================================================================

set corner  $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set views   $::env(VIEWS)
set name    $::env(VIEW_NAME)
set_thread_count $::env(THREADS)

read_db $results/12_fill.odb

# The platform's extraction rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${name}_$corner.spef
