# ==============================================================================
# place_detail.tcl         Legal placement and placed timing
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/7_timing.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $results/placed_endpoints.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/placed_paths.txt
report_design_area

write_db      $results/8_placed.odb
write_def     $results/8_placed.def
write_verilog $results/placed.v
