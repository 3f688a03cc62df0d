# ==============================================================================
# route.tcl                Global and detailed routing
# ==============================================================================

set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/9_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Clock nets that reach no register or macro pin are the trunks
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match SDFH* [$master getName]] || [$master isBlock])} { set leaf 1 }
    }
    if {!$leaf} { lappend trunk_nets [$net getName] }
}

# The layer range alone lets the detailed router run trunks on M4 for a few
# microns beside their pins, so each trunk net also gets the range of its own
foreach hook $::env(ROUTE_HOOKS) {
    source $hook
}

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $results/congestion.rpt

# Long routes can leave weak drivers over their slew limit, which setup repair
# alone may not mend when its changes cost hold
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/hold_keep_off.tcl
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set port_buffers_scan 0
source $::env(FLOW_DIR)/port_buffers.tcl
hold_keep_off_unbuffer
set kept [hold_keep_off_mark]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hold_keep_off_clear $kept
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)

report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db  $results/10_route.odb
write_def $results/10_route.def
