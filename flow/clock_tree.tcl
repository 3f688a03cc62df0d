# ==============================================================================
# clock_tree.tcl           Clock trees, then setup and hold repair
# ==============================================================================

set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/8_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# ------------------------------------------------------------------------------
# Trunk layers
# ------------------------------------------------------------------------------

# The trunks route on M5 and M6 only, so clock wires are estimated there
# rather than at the platform's mean, which is near three times M5's resistance
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Each SRAM clock pin is driven by the clock gate of its own wrapper. The tree
# builder would give such gates a tree of their own, clocked well before the
# flops, so their clock pins are taken off before the tree is built and hung
# on the leaf of the register tree nearest to the SRAM's pin, not to the
# macro's origin, which lies up to 84 um from the pin. The gate is set beside
# the pin, so the gated net is a few microns long, and takes the drive of
# SRAM_CLOCK_GATE for the pin's 25 fF.
set block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
        set gated_net [$iterm getNet]
        if {$gated_net eq "NULL"} continue
        set gate ""
        foreach driver [$gated_net getITerms] {
            if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
        set gate_clock [$gate findITerm CLK]
        lappend sram_clocks [list $inst $gate_clock [[$gate_clock getNet] getName]]
        $gate_clock disconnect
        lassign [$iterm getAvgXY] found x y
        set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
        $gate setLocation [expr {$x + $side * round(3 * $dbu_per_um)}] $y
        $gate setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set cluster_span {}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
    set cluster_span [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$cluster_span

# Nets behind a clock gate, through the buffers that the tree put there
set gated {}
set todo {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend todo $output }
}
while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $gated $net]} continue
    dict set gated $net 1
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend todo $output }
    }
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Net at the root of a clock net's tree, up through the tree's buffers
proc clock_root {net} {
    while 1 {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# Leaves are the tree buffers on the free clock that drive register clock
# pins, each with the root of its tree, since the APB clock has leaves too.
# A leaf of spare flops alone may stand apart from the tree's balance, so it
# carries no SRAM.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [dict exists $gated $net]} continue
    foreach load [$net getITerms] {
        set register [$load getInst]
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[$register getMaster] getName]]
            && ![string match spare_* [$register getName]]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $inst $x $y [clock_root $net]]
            break
        }
    }
}

# Each SRAM's gates get a leaf buffer of their own beside them, driven by the
# net that drives the nearest register leaf, so that they sit at the same
# depth of the tree as the flops and add no load to theirs. Where the SRAM's
# read paths need an earlier clock, SRAM_CLOCK_LEVELS names the tree levels
# above that net from which the buffer is driven.
set hung 0
foreach inst [$block getInsts] {
    set pins {}
    set roots {}
    foreach entry $sram_clocks {
        lassign $entry macro gate_clock root
        if {$macro eq $inst} {
            lappend pins $gate_clock
            lappend roots $root
        }
    }
    if {![llength $pins]} continue
    set root [lindex $roots 0]
    if {[llength [lsort -unique $roots]] > 1} {
        error "clock tree: the clock gates of [$inst getName] were on more than one clock ([lsort -unique $roots])"
    }
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_x leaf_y leaf_root
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf_inst $distance] }
    }
    if {$best eq ""} {
        error "clock tree: no free register leaf on $root for [$inst getName]"
    }
    set leaf [lindex $best 0]
    set parent [[$leaf findITerm A] getNet]
    if {[dict exists $gated $parent]} {
        error "clock tree: the leaf chosen for [$inst getName] sits behind a clock gate"
    }
    foreach {pattern levels} $::env(SRAM_CLOCK_LEVELS) {
        if {[string match $pattern [$inst getName]]} break
    }
    for {set level 0} {$level < $levels} {incr level} {
        set driver [clock_driver $parent]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$hung"]
    set net [odb::dbNet_create $block "clknet_sram_$hung"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    $buffer setLocation $x [expr {$y + round(1 * $dbu_per_um)}]
    $buffer setPlacementStatus PLACED
    incr hung
}
puts "clock tree: [llength $sram_clocks] SRAM clock gates on $hung buffers beside [llength $leaves] free register leaves, [dict size $gated] gated clock nets"

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_hold_reference.tcl
source $::env(FLOW_DIR)/scan_reorder.tcl
source $::env(FLOW_DIR)/hold_keep_off.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_DIR)/port_buffers.tcl
hold_keep_off_unbuffer
if {$::env(PORT_CAPTURE_BUFFER) ne ""} {
    source $::env(FLOW_DIR)/port_captures.tcl
}
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
set kept [hold_keep_off_mark]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hold_keep_off_clear $kept
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Hold buffers by path
# ------------------------------------------------------------------------------

# A buffer is on a scan path when everything behind it, through further new
# buffers, is a scan input or a scan output port
proc scan_only {net added} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $added [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && ![scan_only [$output getNet] $added]} { return 0 }
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI" || ![string match SDFH* [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} { dict set added [$inst getName] $inst }
}
set on_scan 0
dict for {name inst} $added {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { incr on_scan [scan_only [$output getNet] $added]; break }
    }
}
puts "hold buffers: [dict size $added] added, $on_scan on scan paths, [expr {[dict size $added] - $on_scan}] on functional paths"

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $results/cts_hold_paths.txt
report_design_area

write_db  $results/9_cts.odb
write_def $results/9_cts.def
