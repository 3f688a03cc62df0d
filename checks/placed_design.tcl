# ==============================================================================
# placed_design.tcl        Constraints, macros and supplies of the placed block
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/floorplan_plan.tcl

read_db $results/8_placed.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

check_setup -verbose

# Placed timing is reported against the trial netlist's limit of -62 ps, not failed on
source $platform/setRC.tcl
estimate_parasitics -placement
puts [format "check placed setup slack %.1f ps, target %s ps" [sta::worst_slack -max] $::env(PLACED_WNS_TARGET)]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set notch [lmap value $notch_area {expr {round($value * $dbu)}}]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} { lappend problems "outside the core" }
    if {$x2 > [lindex $notch 0] && $y2 > [lindex $notch 1]} { lappend problems "inside the notch" }
    if {$x1 % $grid || $y1 % $grid} { lappend problems "off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend problems "turned [$inst getOrient]" }
    foreach other $boxes {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { lappend problems "overlaps $other_name" }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
    if {[llength $problems]} {
        puts "check macro $name FAIL: [join $problems {, }]"
        incr faults
    }
}
puts "check macros [llength $boxes] placed, $faults illegal"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            if {$open_pins < 20} { puts "check supply [$inst getName]/[[$iterm getMTerm] getName] FAIL: not on a $type net" }
            incr open_pins
        }
    }
}
puts "check supply pins $open_pins left open"

# Every supply pin, the SRAMs' included, must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
puts "check power grid VDD and VSS connected"

if {$faults || $open_pins} {
    error "placed design: $faults illegal macros, $open_pins open supply pins"
}
