# ==============================================================================
# mou_900_func.sdc         Functional mode of the 900 MHz grade, scan held off
# ==============================================================================

source [file join [file dirname [info script]] mou_900_flow.sdc]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every flop captures its data input
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the test mode off
set_case_analysis 0 [get_ports scan_mode]
