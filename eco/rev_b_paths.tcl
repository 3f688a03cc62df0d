# ==============================================================================
# rev_b_paths.tcl          Revision B paths on sign-off's parasitics
# ==============================================================================

set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(REV_PARASITICS)/$corner.spef
}

# Worst setup and hold per corner, and through each changed net
set report [open $results/reports/rev_b_paths.txt w]
foreach corner $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        puts $report [format "worst\t%s\t%s\t%.1f" $corner $delay [get_property $path slack]]
    }
}
set handle [open $results/rev_b_nets.txt]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    set name [lindex $line 1]
    foreach delay {max min} {
        set corner [expr {$delay eq "max" ? "SS" : "FF"}]
        foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1 -corner $corner] {
            puts $report [format "net\t%s\t%s\t%s\t%.1f\t%s" $name $corner $delay [get_property $path slack] \
                              [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $handle
close $report
