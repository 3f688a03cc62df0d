# ==============================================================================
# rev_b_route.tcl          Revision B routing with every other wire held
# ==============================================================================

# The router also moves the wires of nets that it has no need to touch, so
# this stage runs in a scratch session on the edited DEF. Every net that
# the change leaves alone becomes special, its wires fixed shapes that the
# router keeps away from, and only the changed nets are routed. The splice
# stage then takes their new wiring into the edited layout.

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_def $results/rev_b_edited.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set route {}
set branch {}
set handle [open $results/rev_b_nets.txt]
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line kind name
    dict set $kind $name 1
}
close $handle

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

# The shapes of a net's wire as special wiring of the same net, except the
# one segment given, which is returned instead
proc hold_wire {net {keep {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [odb::dbShape_getViaXY $shape] x y
            odb::dbSBox_create $swire $via $x $y NONE
            continue
        }
        set box [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq $keep} continue
        odb::dbSBox_create $swire {*}$box NONE
    }
    odb::dbWire_destroy $wire
}

# The wire segment of a net on M2 to M4 nearest to a point, where a branch
# to a new pin can start. Stubs shorter than min_length under vias leave the
# router no access point.
proc branch_segment {net x y {min_length 400}} {
    set best {}
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[lsearch {M2 M3 M4} [$layer getName]] < 0} continue
        if {max([$shape getDX], [$shape getDY]) < $min_length} continue
        set dx [expr {max(0, max([$shape xMin] - $x, $x - [$shape xMax]))}]
        set dy [expr {max(0, max([$shape yMin] - $y, $y - [$shape yMax]))}]
        set length [expr {$dx + $dy}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return [lindex $best 1]
}

# A tapped net keeps its wiring. Its new pins move to a net of their own,
# whose other pin is one segment of the old wiring, so the branch ends on it.
set branches 0
set map [open $results/rev_b_branches.txt w]
foreach name [dict keys $branch] {
    set net [$block findNet $name]
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} { lappend new_pins $iterm }
    }
    if {$new_pins eq ""} { error "branch net $name has no new pin" }
    set first [lindex $new_pins 0]
    lassign [$first getAvgXY] - x y
    set segment [branch_segment $net $x $y]
    if {$segment eq ""} { error "net $name has no wire on M2 to M4 to branch from" }
    set branch_net [odb::dbNet_create $block rev_b_branch_[incr branches]]
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $branch_net
    }
    set bterm [odb::dbBTerm_create $branch_net rev_b_branch_$branches]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$segment
    $bpin setPlacementStatus FIRM
    hold_wire $net $segment
    $net setSpecial
    puts $map "rev_b_branch_$branches $name [[lindex $segment 0] getName] [lrange $segment 1 end]"
    puts "branch $name from [[lindex $segment 0] getName] [lrange $segment 1 end] as rev_b_branch_$branches"
}
close $map

set held 0
foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {[$net isSpecial] || [dict exists $route $name] || [string match rev_b_branch_* $name]} continue
    hold_wire $net
    $net setSpecial
    incr held
}
puts "held nets $held, routed nets [dict size $route], branches $branches"

# ------------------------------------------------------------------------------
# Routing on M2 to M4
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(REV_LAYERS)
global_route -verbose
detailed_route -output_drc $results/rev_b_route_drc.rpt -verbose 1
write_def $results/rev_b_scratch.def
