# ==============================================================================
# place_timing.tcl         Timing-driven placement and repair
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/6_stitched.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every port that switches meets a buffer first, as sign-off asks; the scan
# outputs are driven by flops since the stitch, so they get theirs here too
buffer_ports -inputs -outputs

# The scan enable reaches every flop and clock gate, so repair builds its tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_DIR)/port_buffers.tcl

report_worst_slack -max
report_tns

write_db  $results/7_timing.odb
write_def $results/7_timing.def
