# ==============================================================================
# floorplan.tcl            Outline, macros, pins, rows, taps and blockages
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/floorplan_plan.tcl
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(SYNTH_NETLIST)
link_design mou
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign $die_area   die_left die_bottom die_right die_top
lassign $notch_area notch_left notch_bottom

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is found by its master and the index in its name, never by its path
set found {}
foreach {kind class} $macro_classes {
    lassign $class master pattern
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            error "floorplan: [$inst getName] is a $master without a $kind index"
        }
        dict set found $kind $index $inst
    }
}

foreach slot $macro_slots {
    lassign $slot kind index x y orient
    if {![dict exists $found $kind $index]} {
        error "floorplan: no $kind macro with index $index"
    }
    set inst [dict get $found $kind $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The transmit scheduler owns the north-east quarter on every layer. The wire
# blockage starts NOTCH_INSET inside the notch, less than a wire's spacing, so
# no wire of the block reaches past the notch's edges.
set notch_box [lmap value [list $notch_left $notch_bottom $die_right $die_top] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_box
set inset [expr {round($::env(NOTCH_INSET) * $dbu)}]
set wire_box [list [expr {[lindex $notch_box 0] + $inset}] [expr {[lindex $notch_box 1] + $inset}] {*}[lrange $notch_box 2 3]]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
        odb::dbObstruction_create $block $layer {*}$wire_box
    }
}

# Rows stop at the notch, so that no tap or filler lands there. The row just
# below the notch stops too: its rail on the notch's edge would have no via
# to the straps, which end at the blockage, and its cells there read 2.4% of
# static drop.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $notch_box 1] || [$box xMax] <= [lindex $notch_box 0]} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {([lindex $notch_box 0] - [$box xMin]) / $site_width}]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $site_width
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach slot $pin_slots {
    lassign $slot name layer x y side
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set size [list $::env(PIN_LENGTH) [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]]
    } else {
        set size [list [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}] $::env(PIN_LENGTH)]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# Every fourth track of the reserved layer carries the chip's host-interface
# buses over the block, so signal routing is blocked there from edge to edge
set reserved [$tech findLayer $reserved_layer]
set half [expr {round($reserved_width * $dbu / 2)}]
set bottom [expr {round($die_bottom * $dbu)}]
set top [expr {round($die_top * $dbu)}]
for {set x [expr {round($reserved_offset * $dbu)}]} {$x < round($die_right * $dbu)} {incr x [expr {round($reserved_pitch * $dbu)}]} {
    odb::dbObstruction_create $block $reserved [expr {$x - $half}] $bottom [expr {$x + $half}] $top
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
