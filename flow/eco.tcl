# ==============================================================================
# eco.tcl                  Repair of the routed block on extracted wires
# ==============================================================================

set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk
set rcx_rules $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

# One set of extraction rules serves both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/10_route.spef
foreach corner $corners {
    read_spef -corner $corner $results/10_route.spef
}
source $::env(FLOW_DIR)/port_hold_reference.tcl
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The nets from the command port into cmd_ready keep out of hold repair here
# too, as in the tree and routing stages
source $::env(FLOW_DIR)/hold_keep_off.tcl
set kept [hold_keep_off_mark]
foreach hook $::env(ECO_HOOKS) {
    source $hook
}
hold_keep_off_clear $kept

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/11_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/11_eco.spef
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db  $results/11_eco.odb
write_def $results/11_eco.def
