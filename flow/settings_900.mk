# ==============================================================================
# settings_900.mk          Layout settings of the 900 MHz grade
# ==============================================================================

RELEASE = 1.1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clocks come one tree level earlier, because the table's read paths
# into the lanes lost up to 65 ps to the SRAMs' late clock at 1.111 ns
export SRAM_CLOCK_LEVELS   = * 1

# Port-captured registers split off shared nets before hold repair
export PORT_CAPTURE_BUFFER = BUFx2_ASAP7_75t_L
