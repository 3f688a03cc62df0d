# ==============================================================================
# eco_hook.tcl             Repair on extracted parasitics after routing
# ==============================================================================

# Each round extracts, repairs slew, load, setup and hold, routes the changed
# nets and extracts again, and a round that makes things worse is undone.
# Setup is met at this point, so long nets keep their layers (-skip_layers).
repair_routed_timing \
    -extract_args [list -ext_model_file $rcx_rules] \
    -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_layers
