# ==============================================================================
# rev_b_finish.tcl         Revision B database and its timing
# ==============================================================================

set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_def $results/rev_b_spliced.def

# A database read from DEF has lost the supply rules of the grid stage, which
# the fill stage applies to its filler cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS)
check_antennas
check_wiring

# ------------------------------------------------------------------------------
# Timing on the flow's extraction
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/11_eco.spef
}
foreach corner $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        puts [format "revision B flow %s %s worst %8.1f ps" $corner $delay [get_property $path slack]]
    }
}
set handle [open $results/rev_b_nets.txt]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    set name [lindex $line 1]
    foreach delay {max min} {
        set corner [expr {$delay eq "max" ? "SS" : "FF"}]
        foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1 -corner $corner] {
            puts [format "revision B flow net %s %s %8.1f ps to %s" $name $delay \
                      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $handle

write_db  $results/11_eco.odb
write_def $results/11_eco.def
write_verilog $results/placed.v
