# ==============================================================================
# spares.tcl               Spare-cell islands for metal-only changes
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/5_global.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------------------

set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spares: no master $::env(SPARE_TIE)"
}
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
set contents {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![regexp {^([A-Z0-9]+?)x[0-9]} $name -> function]} {
        error "spares: no master $name"
    }
    set function [string tolower $function]
    set clocked 0
    set tied {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {$clocked && [$mterm getName] ne "D"} continue
        lappend tied [$mterm getName]
    }
    # A tie of its own follows every spare with inputs, for all of its inputs
    # or, on a flop, for D alone
    for {set k 0} {$k < $count} {incr k} {
        lappend contents [list $master $function $k $clocked $tied]
        if {[llength $tied]} { lappend contents [list $tie_master tielo {} 0 {}] }
    }
}

# Widest first, so that the narrow cells fill what the flops leave
set widths {}
foreach item $contents { lappend widths [[lindex $item 0] getWidth] }
set unit_order [lsort -integer -decreasing -indices $widths]

# Cover islands hold no flops, because a flop belongs to a unit's registers
# and a cover island between SRAMs lies where the tree builder can't balance
# a leaf. Each flop's tie follows it in the contents.
set flop_items {}
for {set index 0} {$index < [llength $contents]} {incr index} {
    if {[lindex $contents $index 3]} { lappend flop_items $index [expr {$index + 1}] }
}
set cover_order [lmap index $unit_order {expr {$index in $flop_items ? [continue] : $index}}]

# ------------------------------------------------------------------------------
# Rows and fixed objects
# ------------------------------------------------------------------------------

# Every island cell keeps its own free sites on either side. The legalizer
# checks a padded cell's padding against that of its neighbours, so two
# spares stand two gaps apart and a spare stands one gap from a tap cell.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {$::env(PADDING_SITES) * $site_width}]
set core_left [$core xMin]

set segments {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]

proc occupy {x1 y1 x2 y2} {
    global occupied row_ys
    foreach y $row_ys {
        if {$y >= $y2} break
        if {$y + $::row_height > $y1} { dict lappend occupied $y [list $x1 $x2] }
    }
}

set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

# Six rows, with a flop's width to spare in each. Taller and narrower shapes
# serve where only a channel between SRAMs is near, down to one cell a row.
set total 0
set widest 0
foreach item $contents {
    set width [[lindex $item 0] getWidth]
    incr total [expr {$width + 2 * $gap}]
    if {$width > $widest} { set widest $width }
}
set shapes {}
foreach rows [list 6 12 24 [llength $contents]] {
    set width [expr {$rows < [llength $contents] ? $total / $rows + $widest + 2 * $gap : $widest + 2 * $gap}]
    lappend shapes [list $rows [expr {($width + $site_width - 1) / $site_width * $site_width}]]
}

# Free stretches of a row inside a window, as the span a cell body may take
# with the gap kept to every fixed object and to the row's ends
proc free_spans {y left right} {
    global segments occupied gap
    if {![dict exists $segments $y]} { return {} }
    set spans {}
    foreach segment [dict get $segments $y] {
        lassign $segment start end
        set start [expr {max($start + $gap, $left)}]
        set end [expr {min($end - $gap, $right)}]
        if {$end > $start} { lappend spans [list $start $end] }
    }
    if {[dict exists $occupied $y]} {
        foreach taken [dict get $occupied $y] {
            lassign $taken x1 x2
            set x1 [expr {$x1 - $gap}]
            set x2 [expr {$x2 + $gap}]
            set cut {}
            foreach span $spans {
                lassign $span a b
                if {$x2 <= $a || $x1 >= $b} {
                    lappend cut $span
                    continue
                }
                if {$x1 > $a} { lappend cut [list $a $x1] }
                if {$x2 < $b} { lappend cut [list $x2 $b] }
            }
            set spans $cut
        }
    }
    return $spans
}

# First fit of the island's cells into a window of rows from row index first
# and x from left; the places by cell, or an empty list when they do not fit
proc pack {first left} {
    global row_ys island_rows island_width contents order gap site_width core_left
    if {$first < 0 || $first + $island_rows > [llength $row_ys]} { return {} }
    set right [expr {$left + $island_width}]
    set rows {}
    for {set r 0} {$r < $island_rows} {incr r} {
        set y [lindex $row_ys [expr {$first + $r}]]
        lappend rows [list $y [free_spans $y $left $right]]
    }
    set places {}
    foreach index $order {
        set width [[lindex $contents $index 0] getWidth]
        set done 0
        for {set r 0} {$r < $island_rows && !$done} {incr r} {
            lassign [lindex $rows $r] y spans
            for {set s 0} {$s < [llength $spans]} {incr s} {
                lassign [lindex $spans $s] a b
                set x [expr {$core_left + ($a - $core_left + $site_width - 1) / $site_width * $site_width}]
                if {$x + $width > $b} continue
                dict set places $index [list $x $y]
                lset spans $s [list [expr {$x + $width + 2 * $gap}] $b]
                lset rows $r [list $y $spans]
                set done 1
                break
            }
        }
        if {!$done} { return {} }
    }
    return $places
}

# The window nearest to a point, searched in rings of growing Manhattan
# distance, in steps of one row and five sites, up to SPARE_DISTANCE
proc fit {x y} {
    global row_ys island_rows island_width site_width
    set step [expr {5 * $site_width}]
    set centre_row [expr {max(0, [lsearch -integer -bisect $row_ys $y]) - $island_rows / 2}]
    set centre_left [expr {$x - $island_width / 2}]
    set rings [expr {round($::env(SPARE_DISTANCE) * $::dbu / $step) + 1}]
    for {set ring 0} {$ring < $rings} {incr ring} {
        for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
            set dx [expr {$ring - abs($dy)}]
            foreach sign [expr {$dx ? {-1 1} : {1}}] {
                set places [pack [expr {$centre_row + $dy}] [expr {$centre_left + $sign * $dx * $step}]]
                if {[llength $places]} { return $places }
            }
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Island placement and netlist
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "spares: the clk port has no net"
}
set apb_clock_net [[$block findBTerm $::env(SCAN_APB_CLOCK)] getNet]
lassign [split $::env(SPARE_APB_FLOPS) :] apb_island apb_flops
set islands {}
set created 0

# The shape whose island centre lands nearest to the point; a taller shape
# must come more than a row nearer to be taken
proc place_island {x y} {
    global shapes island_rows island_width
    set best {}
    set best_distance {}
    foreach shape $shapes {
        lassign $shape island_rows island_width
        set places [fit $x $y]
        if {![llength $places]} continue
        set xs {}
        set ys {}
        dict for {index place} $places {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        set distance [expr {abs(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $x) + \
                            abs(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - $y)}]
        if {$best_distance eq "" || $distance + $::row_height < $best_distance} {
            set best $places
            set best_distance $distance
        }
    }
    return $best
}

proc build_island {island x y} {
    global block contents orients clock_net apb_clock_net apb_island apb_flops islands created
    global order unit_order cover_order
    set order [expr {[string match cover* $island] ? $cover_order : $unit_order}]
    set places [place_island $x $y]
    if {![llength $places]} {
        error "spares: no room for island $island near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
    }
    set tie 0
    set low {}
    set xs {}
    set ys {}
    foreach index [lsort -integer [dict keys $places]] {
        lassign [lindex $contents $index] master function k clocked tied
        lassign [dict get $places $index] px py
        if {$function eq "tielo"} {
            set name "spare_${island}_tielo_$tie"
            incr tie
        } else {
            set name "spare_${island}_${function}_$k"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $orients $py]
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        occupy [expr {[$box xMin] - $::gap}] [$box yMin] [expr {[$box xMax] + $::gap}] [$box yMax]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        incr created

        if {$function eq "tielo"} {
            [$inst findITerm $::tie_pin] connect $low
            $low setDoNotTouch 1
            $inst setDoNotTouch 1
            continue
        }
        if {[llength $tied]} {
            set low [odb::dbNet_create $block "${name}_low"]
            foreach pin $tied { [$inst findITerm $pin] connect $low }
        }
        if {$clocked && $island eq $apb_island && $k < $apb_flops} {
            [$inst findITerm CLK] connect $apb_clock_net
        } elseif {$clocked} {
            [$inst findITerm CLK] connect $clock_net
        } else {
            $inst setDoNotTouch 1
        }
    }
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    dict set islands $island $centre
    puts [format "spares: island %-12s at (%7.2f, %7.2f), moved %5.2f um" $island \
        [expr {[lindex $centre 0] / double($::dbu)}] [expr {[lindex $centre 1] / double($::dbu)}] \
        [expr {(abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)) / double($::dbu)}]]
}

# ------------------------------------------------------------------------------
# Unit islands
# ------------------------------------------------------------------------------

set unit_islands {u_xbar crossbar u_table table u_sb scoreboard u_cpl completion u_cls classifier
                  u_regs registers u_apb registers u_desc descriptors u_issue issue}
set island_order {}
for {set k 0} {$k < 16} {incr k} {
    dict set unit_islands "g_bank\[$k\]" bank$k
    lappend island_order bank$k
}
for {set k 0} {$k < 4} {incr k} {
    dict set unit_islands "g_lane\[$k\]" lane$k
    lappend island_order lane$k
}
lappend island_order crossbar table scoreboard completion classifier registers descriptors issue

set unit_xs {}
set unit_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {![dict exists $unit_islands $unit]} continue
    set box [$inst getBBox]
    dict lappend unit_xs [dict get $unit_islands $unit] [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend unit_ys [dict get $unit_islands $unit] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

foreach island $island_order {
    if {![dict exists $unit_xs $island]} {
        error "spares: unit of island $island has no placed cells"
    }
    build_island $island [median [dict get $unit_xs $island]] [median [dict get $unit_ys $island]]
}

# ------------------------------------------------------------------------------
# Cover islands
# ------------------------------------------------------------------------------

# The placement region is sampled every 2 um, outside the notch and the macros
# with their halo
lassign $::env(NOTCH_AREA) notch_left notch_bottom
set notch_left [expr {round($notch_left * $dbu)}]
set notch_bottom [expr {round($notch_bottom * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set sample_step [expr {2 * $dbu}]
set samples {}
for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
    for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
        if {$x >= $notch_left && $y >= $notch_bottom} continue
        set inside 0
        foreach box $keepouts {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside 1; break }
        }
        if {!$inside} { lappend samples [list $x $y] }
    }
}

set distances [lmap sample $samples {
    lassign $sample x y
    tcl::mathfunc::min {*}[lmap centre [dict values $islands] {
        expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
    }]
}]

# Cover islands go to the worst sample until every sample is near enough
set limit [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set cover 0
while 1 {
    set worst [lindex [lsort -integer -decreasing -indices $distances] 0]
    if {[lindex $distances $worst] <= $limit} break
    set island cover$cover
    lassign [lindex $samples $worst] worst_x worst_y
    build_island $island $worst_x $worst_y
    lassign [dict get $islands $island] centre_x centre_y
    if {abs($worst_x - $centre_x) + abs($worst_y - $centre_y) > $limit} {
        error "spares: island $island landed too far from\
            ([expr {$worst_x / double($dbu)}], [expr {$worst_y / double($dbu)}])"
    }
    set distances [lmap sample $samples distance $distances {
        lassign $sample x y
        expr {min($distance, abs($x - $centre_x) + abs($y - $centre_y))}
    }]
    incr cover
}

set largest [tcl::mathfunc::max {*}$distances]
puts [format "spares: %d islands (%d on units, %d cover), %d cells, largest distance %.2f um of %s um over %d samples" \
    [dict size $islands] [llength $island_order] $cover $created [expr {$largest / double($dbu)}] \
    $::env(SPARE_DISTANCE) [llength $samples]]

global_connect

write_db  $results/5_spares.odb
write_def $results/5_spares.def
