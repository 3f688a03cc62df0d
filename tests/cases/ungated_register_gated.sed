# ==============================================================================
# ungated_register_gated.sed  A crossing register behind a clock gate
# ==============================================================================

s/\\u_regs\.illegal_count\[0\]\$_/\\u_regs.rdata_extra[0]$_/
