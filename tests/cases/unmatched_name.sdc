# ==============================================================================
# unmatched_name.sdc       Flow constraints with a port name that matches nothing
# ==============================================================================

source [file join [file dirname [info script]] .. .. constraints mou_flow.sdc]

set_input_delay {*}$core -max 500 [get_ports cmd_vaild]
