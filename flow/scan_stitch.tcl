# ==============================================================================
# scan_stitch.tcl          Stitch the scan chains by placed location
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/5_spares.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} { set input [$driver findITerm $pin]; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$port eq $::env(SCAN_APB_CLOCK)} {
        lappend apb_flops $entry
    } elseif {$port ne ""} {
        lappend core_flops $entry
    } else {
        error "scan stitch: [$inst getName] has no clock port"
    }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A chain snakes up and down columns of five microns, so that neighbours in the
# chain are neighbours on the die
proc snake {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / 5.0)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $flop]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

# A synchronizer's first stage may settle late, so it never starts or ends a
# chain; the flop is traded with its inner neighbour
proc keep_stage0_inside {chain pattern} {
    set last [expr {[llength $chain] - 1}]
    foreach {end inner} [list 0 1 $last [expr {$last - 1}]] {
        set name [[lindex $chain $end 0] getName]
        if {[regexp $pattern [string map {\\ {}} $name]]} {
            set moved [lindex $chain $end]
            lset chain $end [lindex $chain $inner]
            lset chain $inner $moved
        }
    }
    return $chain
}

# A chain ends on its flop nearest its scan output, so that the functional
# path from that flop to the port stays short. Chains cut by x left the
# eastern chain's last flop 300 um from its port on the west edge.
proc end_near_port {chain port pattern} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set nearest ""
    set nearest_distance ""
    for {set i 0} {$i < [llength $chain]} {incr i} {
        lassign [lindex $chain $i] inst x y
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $i
            set nearest_distance $distance
        }
    }
    set flop [lindex $chain $nearest]
    return [concat [lreplace $chain $nearest $nearest] [list $flop]]
}

# The core chains take bands of the die from south to north, so that each
# band reaches the west edge where the scan ports stand
set scan_chains $::env(SCAN_CHAINS)
set core_chains [expr {$scan_chains - 1}]
set by_y [lsort -real -index 2 $core_flops]
set size [expr {int(ceil([llength $by_y] / double($core_chains)))}]
set chains {}
for {set k 0} {$k < $core_chains} {incr k} {
    set chain [snake [lrange $by_y [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
    lappend chains [end_near_port $chain "scan_out\[$k\]" $::env(SCAN_SYNC_STAGE0)]
}
lappend chains [end_near_port [snake $apb_flops] "scan_out\[$core_chains\]" $::env(SCAN_SYNC_STAGE0)]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Flops added after the swap, such as the spares, come with an open scan enable
set scan_enable [$block findNet scan_en]
set report [open $results/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [keep_stage0_inside [lindex $chains $k] $::env(SCAN_SYNC_STAGE0)]
    if {![llength $chain]} {
        error "scan stitch: chain $k is empty"
    }

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        if {[[$inst findITerm SE] getNet] eq "NULL"} { [$inst findITerm SE] connect $scan_enable }
        set net [output_net $inst QN]
    }

    # The scan output was tied low in the RTL; its tie and buffer go
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }

    set clock [expr {$k == $::env(SCAN_APB_CHAIN) ? $::env(SCAN_APB_CLOCK) : "clk"}]
    puts $report [format "%-6d %-9s %7d  %-40s %s" $k $clock [llength $chain] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}

# Tie cells left with no load, other than the spares
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets { if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net } }
    }
}
close $report

write_db  $results/6_stitched.odb
write_def $results/6_stitched.def
