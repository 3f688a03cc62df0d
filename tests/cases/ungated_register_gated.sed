# ==============================================================================
# ungated_register_gated.sed  A crossing register behind a clock gate
# ==============================================================================

# Which status counters synthesis gates varies between runs, so bit 0 of
# every counter takes a name on the ungated list.
s/\\u_regs\.\(ack_drop\|cmd_count\|cpl_count\|held_count\|illegal_count\|iss_count\|tag_wait\)\[0\]\$_/\\u_regs.rdata_extra_\1[0]$_/
