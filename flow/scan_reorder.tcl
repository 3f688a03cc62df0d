# ==============================================================================
# scan_reorder.tcl         Scan chains ordered by clock leaf
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc passes_through {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Scan inputs and ports behind a net, through buffers and inverters, each
# with the inversions on the way
proc scan_reach {net} {
    set found {}
    set todo [list $net 0]
    while {[llength $todo]} {
        set todo [lassign $todo net inversions]
        foreach bterm [$net getBTerms] {
            lappend found [list port $bterm $inversions]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $iterm $inversions]
            } elseif {[passes_through $inst]} {
                set output [output_of $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                set step [string match *INV* [[$inst getMaster] getName]]
                lappend todo [$output getNet] [expr {$inversions + $step}]
            }
        }
    }
    return $found
}

# Flops of a chain in order and the net on each scan input
proc trace_chain {block k} {
    set scan_in  [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan reorder: chain $k has no scan ports"
    }
    set flops {}
    set seen {}
    set net [$scan_in getNet]
    set taps {}
    while 1 {
        set inputs {}
        set at_port 0
        foreach hit [scan_reach $net] {
            lassign $hit kind object inversions
            if {$kind eq "flop"} {
                if {$inversions % 2} { error "scan reorder: [[$object getInst] getName] takes its scan input inverted" }
                lappend inputs $object
            } elseif {$object eq $scan_out} {
                set at_port 1
            }
        }
        if {$at_port && ![llength $inputs]} break
        if {$at_port || [llength $inputs] != 1} {
            error "scan reorder: chain $k forks or breaks after [llength $flops] flops"
        }
        set si [lindex $inputs 0]
        set inst [$si getInst]
        if {[dict exists $seen $inst]} { error "scan reorder: chain $k loops at [$inst getName]" }
        dict set seen $inst 1
        lappend flops $inst
        lappend taps [$si getNet]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan reorder: [$inst getName] drives nothing" }
    }
    if {![llength $flops]} { error "scan reorder: chain $k is empty" }
    return [list $flops $taps]
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan reorder: [$inst getName] has no clock" }
    return [$net getName]
}

# Nets from the clock root down to the one above a leaf, through buffers,
# inverters and clock gates
proc clock_path {block leaf} {
    set path {}
    set net [$block findNet $leaf]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set input NULL
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} { set input [$driver findITerm $pin]; break }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

proc leaf_order {node children nodes} {
    if {![dict exists $children $node]} { return [list [string range $node 1 end]] }
    set keyed {}
    foreach child [dict get $children $node] {
        lassign [dict get $nodes $child] sum count
        lappend keyed [list $child [expr {$sum / $count}]]
    }
    set order {}
    foreach item [lsort -real -decreasing -index 1 $keyed] {
        lappend order {*}[leaf_order [lindex $item 0] $children $nodes]
    }
    return $order
}

# ------------------------------------------------------------------------------
# Location
# ------------------------------------------------------------------------------

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_walk {flops from} {
    set left {}
    foreach inst $flops { lappend left [list $inst [centre_of $inst]] }
    set path {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance $from [lindex $left $i 1]]
            if {$best_distance eq "" || $d < $best_distance} { set best $i; set best_distance $d }
        }
        lappend path [lindex $left $best 0]
        set from [lindex $left $best 1]
        set left [lreplace $left $best $best]
    }
    return $path
}

proc chain_length {flops} {
    set total 0
    set previous ""
    foreach inst $flops {
        set centre [centre_of $inst]
        if {$previous ne ""} { incr total [distance $previous $centre] }
        set previous $centre
    }
    expr {$total / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc hops_between_leaves {flops} {
    set hops 0
    set previous ""
    foreach inst $flops {
        set leaf [leaf_of $inst]
        if {$previous ne "" && $leaf ne $previous} { incr hops }
        set previous $leaf
    }
    return $hops
}

proc hold_short {flops margin} {
    set count 0
    foreach inst $flops {
        if {[get_property [sta::db_to_sta_pin [$inst findITerm SI]] slack_min] < $margin} { incr count }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set stage0 $::env(SCAN_SYNC_STAGE0)
set margin $::env(HOLD_MARGIN)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold on a shift from stage k to stage k+1 gets harder the later the clock
# of stage k+1 arrives after that of stage k, so a chain runs from its latest
# leaf to its earliest and every shift lands on a flop clocked no later than
# the one that launched it. The derates count only on the part of the tree
# that two flops do not share, so the order follows the tree: at every branch
# the subtrees go in falling order of mean arrival, which keeps leaves of one
# buffer together. The earliest rising arrival at a clock pin is the fast
# corner's, where hold is tightest.
set report [open $results/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
set summaries {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lassign [trace_chain $block $k] flops taps
    set short_before [hold_short $flops $margin]

    # The last flop stays last. Placement repair hung the scan output's
    # buffers on its functional output net, and moving them to another flop
    # would run a long wire from that flop's output to the old place.
    set last [lindex $flops end]
    set groups {}
    foreach inst [lrange $flops 0 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set nodes {}
    set children {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]}]
        }
        set parent ""
        foreach node [concat [clock_path $block $leaf] [list *$leaf]] {
            if {![dict exists $nodes $node]} {
                dict set nodes $node {0.0 0}
                dict lappend children $parent $node
            }
            lassign [dict get $nodes $node] node_sum node_count
            dict set nodes $node [list [expr {$node_sum + $sum}] [expr {$node_count + [llength $members]}]]
            set parent $node
        }
    }

    # Within a leaf the nearest flop comes next, from where the last leaf ended
    set order {}
    set from [centre_of [lindex $flops 0]]
    foreach leaf [expr {[dict size $groups] ? [leaf_order "" $children $nodes] : {}}] {
        set path [nearest_walk [dict get $groups $leaf] $from]
        lappend order {*}$path
        set from [centre_of [lindex $path end]]
    }
    lappend order $last

    # A synchronizer's first stage may settle late, so it never starts or ends
    # a chain. At the start it trades places with the first flop further in
    # that is not one, and at the end the stitch has already kept it away.
    set inner 0
    while {[regexp $stage0 [string map {\\ {}} [[lindex $order $inner] getName]]]} {
        incr inner
        if {$inner == [llength $order] - 1} { error "scan reorder: chain $k holds only synchronizer first stages" }
    }
    set moved [lindex $order 0]
    lset order 0 [lindex $order $inner]
    lset order $inner $moved
    if {[regexp $stage0 [string map {\\ {}} [$last getName]]]} {
        error "scan reorder: chain $k ends on the synchronizer first stage [$last getName]"
    }

    # Each flop keeps the net that fed its old successor, with any buffers
    # that placement repair put on it, and that net feeds its new successor,
    # so every net still carries exactly one scan input
    set tap_of {}
    foreach inst [lrange $flops 0 end-1] tap [lrange $taps 1 end] { dict set tap_of [$inst getName] $tap }
    set feed [lindex $taps 0]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $feed
        if {$inst ne $last} { set feed [dict get $tap_of [$inst getName]] }
    }

    set clock [expr {$k == $::env(SCAN_APB_CHAIN) ? $::env(SCAN_APB_CLOCK) : "clk"}]
    puts $report [format "%-6d %-9s %7d  %-40s %s" $k $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    set leaves [llength [lsort -unique [lmap inst $flops {leaf_of $inst}]]]
    lappend summaries [list $k $order $leaves [hops_between_leaves $flops] [hops_between_leaves $order] \
        $short_before [chain_length $flops] [chain_length $order]]
}
close $report

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach summary $summaries {
    lassign $summary k order leaves hops_before hops_after short_before length_before length_after
    puts [format "scan reorder: chain %d, %d flops on %d leaves, %d hops between leaves before and %d after,\
        %d and %d scan inputs under %s ps of hold, %.0f and %.0f um of chain" $k [llength $order] $leaves \
        $hops_before $hops_after $short_before [hold_short $order $margin] $margin $length_before $length_after]
}
