# ==============================================================================
# period_reach.tcl         Shortest period of a routed layout
# ==============================================================================

# The router's timer scales the period and the port budgets together, which
# the grade's constraints give as shares of the period, and lists the worst
# late path of each failing register with its skew, logic and wire
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(REACH_DB)
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
source $platform/setRC.tcl
read_spef $::env(REACH_SPEF)

report_worst_slack -max
report_tns
report_clock_min_period -scale_port_delays
report_failing_paths -format tsv -file $::env(REACH_FAILING)
