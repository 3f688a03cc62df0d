# ==============================================================================
# model_arc_changed.sed    Hold at iss_ready set to zero in a model
# ==============================================================================

/pin("iss_ready")/,/timing_type : setup_rising/{
    /timing_type : hold_rising/,/values(/s/values("[^,"]*/values("0/
}
