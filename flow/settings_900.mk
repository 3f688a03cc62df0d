# ==============================================================================
# settings_900.mk          Layout settings of the 900 MHz grade
# ==============================================================================

RELEASE = 1.1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clocks are taken one tree level earlier, for the table's read
# paths into the lanes (specification section 11.2)
export SRAM_CLOCK_LEVELS   = * 1
export PORT_CAPTURE_BUFFER = BUFx2_ASAP7_75t_L
