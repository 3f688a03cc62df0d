# ==============================================================================
# rev_b_edit.tcl           Revision B edits on the release database
# ==============================================================================

set corners {SS TT FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set base $::env(BASE_RESULTS)
set_thread_count $::env(THREADS)

read_db $base/11_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

set edits {}
set handle [open $::env(REV_EDITS)]
foreach line [split [read $handle] \n] {
    if {$line ne ""} { lappend edits [split $line \t] }
}
close $handle

# Nets whose pins change. One that loses a pin is routed again whole, and
# one that only gains a pin keeps its wiring and gets a branch to it.
set changed {}
set losing {}
foreach edit $edits {
    switch [lindex $edit 0] {
        connect {
            lassign $edit - inst_name pin net_name
            set iterm [[$block findInst $inst_name] findITerm $pin]
            if {[set old [$iterm getNet]] ne "NULL" && ![string match *_low [$old getName]]} {
                set old_name [string map {\\ ""} [$old getName]]
                dict set changed $old_name 1
                dict set losing $old_name 1
            }
            dict set changed $net_name 1
            if {[string match rev_b_* $net_name]} { dict set losing $net_name 1 }
        }
        remove_tie { dict set changed [lindex $edit 2] 1 }
    }
}

# ------------------------------------------------------------------------------
# Release timing on sign-off's parasitics and on the flow's
# ------------------------------------------------------------------------------

# Worst setup and hold per corner, and through each net of the change
proc report_release {label} {
    global corners changed
    foreach corner $corners {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
            puts [format "release %-8s %s %s worst %8.1f ps" $label $corner $delay [get_property $path slack]]
        }
    }
    foreach name [dict keys $changed] {
        if {[string match *_low $name] || [string match rev_b_* $name]} continue
        foreach delay {max min} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1 \
                           -corner [expr {$delay eq "max" ? "SS" : "FF"}]]
            foreach path $paths {
                puts [format "release %-8s net %s %s %8.1f ps to %s" $label $name $delay \
                          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

foreach corner $corners {
    read_spef -corner $corner $::env(BASE_SIGNOFF_PARASITICS)/$corner.spef
}
report_release signoff
foreach corner $corners {
    read_spef -corner $corner $base/11_eco.spef
}
report_release flow

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# What the change rewires may have been kept from repair, so dont_touch is
# cleared on it first. A spare's tie net goes once its inputs have left it,
# and its tie cell stays with its output open, as the spares' outputs were.
foreach edit $edits {
    switch [lindex $edit 0] {
        create_net {
            odb::dbNet_create $block [lindex $edit 1]
        }
        connect {
            lassign $edit - inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "edit $edit names nothing" }
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            set iterm [$inst findITerm $pin]
            if {[set old [$iterm getNet]] ne "NULL"} { $old setDoNotTouch 0 }
            $iterm disconnect
            $iterm connect $net
        }
        remove_tie {
            lassign $edit - spare net_name
            set net [$block findNet $net_name]
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getName] ne $spare && ![string match *tielo* [[$iterm getInst] getName]]} {
                    error "tie net $net_name still holds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
                [$iterm getInst] setDoNotTouch 0
                $iterm disconnect
            }
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
            dict unset changed $net_name
        }
        default { error "unknown edit $edit" }
    }
}

# The old wires of the nets that lose a pin are removed, and the change's
# routing stage lays them again
set high {}
foreach name [dict keys $losing] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
        if {[scan $layer M%d level] == 1 && $level > 4} { dict set high $name $layer }
    }
    odb::dbWire_destroy $wire
}
foreach name [dict keys $high] {
    puts "net $name had wiring on [dict get $high $name], above M4"
}

set handle [open $results/rev_b_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $handle "[expr {[dict exists $losing $name] ? {route} : {branch}}] $name"
}
close $handle
puts "changed nets [dict size $changed], routed again [dict size $losing]"

write_db  $results/rev_b_edited.odb
write_def $results/rev_b_edited.def
