# ==============================================================================
# table_write_gate_read_enable.sed  Table write clock gated by the read enable
# ==============================================================================

/u_write_clock/,/);/s/\.enable      (write_en)/.enable      (read_en)/
