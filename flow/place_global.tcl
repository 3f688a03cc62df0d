# ==============================================================================
# place_global.tcl         First global placement, before the chains
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/4_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_db  $results/5_global.odb
write_def $results/5_global.def
