# ==============================================================================
# picture.tcl              Routed or placement picture of a DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set view   $::env(PICTURE_VIEW)

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

# The notch carries a routing blockage on every layer, which would hide its pins
gui::set_display_controls "Nets/Power"        visible false
gui::set_display_controls "Nets/Ground"       visible false
gui::set_display_controls "Blockages/Routing" visible false

if {$view eq "placement"} {
    # Pin markers are drawn only while their nets and layers are shown, so the
    # signal wires are dropped from the database in memory rather than hidden
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # A cell row is under a pixel high, and such cells are drawn only in the
    # detailed view
    gui::set_display_controls "Misc/Detailed view"   visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*"     visible false
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Highlight groups 1, 2 and 3 are drawn in yellow, cyan and magenta
set macro_kinds {
    fakeram7_256x32    2 cyan    "bank SRAMs"
    fakeram_256x128    1 yellow  "descriptor RAMs"
    fakeregfile_128x64 3 magenta "table register files"
}
foreach {master group color name} $macro_kinds {
    set count($master) 0
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_kinds $master]} {
        gui::highlight_inst [$inst getName] [lindex [dict get $macro_kinds $master] 0]
        incr count($master)
    }
}

# ------------------------------------------------------------------------------
# Notch and legend
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$notch eq "" || [$box getDX] * [$box getDY] > [lindex $notch 4]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                       [expr {[$box getDX] * [$box getDY]}]]
    }
}
lassign [lmap value [lrange $notch 0 3] {expr {$value / double($dbu)}}] \
    notch_left notch_bottom notch_right notch_top

set legend_x [expr {$notch_left + 0.45 * ($notch_right - $notch_left)}]
set legend_y [expr {$notch_top - 12.0}]
add_label -position [list [expr {($notch_left + $notch_right) / 2}] \
                         [expr {$notch_bottom + 0.3 * ($notch_top - $notch_bottom)}]] \
    -anchor center -color gray -size 12 "notch"
foreach {master group color name} $macro_kinds {
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color \
        -size 10 "$name ($count($master))"
    set legend_y [expr {$legend_y - 8.0}]
}
if {$view eq "placement"} {
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color gray \
        -size 10 "standard cells"
}

# ------------------------------------------------------------------------------
# Pin groups
# ------------------------------------------------------------------------------

# Bounding box in microns of the pins whose names match any of the patterns
proc pin_box {block patterns} {
    set box {}
    foreach term [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        foreach pin [$term getBPins] {
            set bbox [$pin getBBox]
            set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            if {$box eq ""} {
                set box $edges
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                             [expr {min([lindex $box 1], [lindex $edges 1])}] \
                             [expr {max([lindex $box 2], [lindex $edges 2])}] \
                             [expr {max([lindex $box 3], [lindex $edges 3])}]]
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [lmap value $box {expr {$value / double($dbu)}}]
}

# Pin markers reach 2 % of the die's longer side beyond the pin
set marker [expr {0.02 * max($die_right - $die_left, $die_top - $die_bottom)}]
set gap    1.5

lassign [pin_box $block {cmd_*}] left bottom right top
add_label -position [list [expr {($left + $right) / 2}] [expr {$top + $marker + $gap}]] \
    -anchor "bottom center" -color white -size 10 "command"

lassign [pin_box $block {ack_*}] left bottom right top
add_label -position [list [expr {($left + $right) / 2}] [expr {$bottom - $marker - $gap}]] \
    -anchor "top center" -color white -size 10 "acknowledgment"

lassign [pin_box $block {apb_*}] left bottom right top
add_label -position [list [expr {$left - $marker - $gap}] [expr {($bottom + $top) / 2}]] \
    -anchor "right center" -color white -size 10 "APB"

lassign [pin_box $block {scan_*}] left bottom right top
add_label -position [list [expr {$left - $marker - $gap}] [expr {($bottom + $top) / 2}]] \
    -anchor "right center" -color white -size 10 "scan"

lassign [pin_box $block {iss_*}] left bottom right top
add_label -position [list [expr {$right + $gap + 1.0}] [expr {($bottom + $top) / 2}]] \
    -anchor "left center" -color white -size 10 "issue"

lassign [pin_box $block {cpl_*}] left bottom right top
add_label -position [list [expr {($left + $right) / 2}] [expr {$top + $gap}]] \
    -anchor "bottom center" -color white -size 10 "completion"

lassign [pin_box $block {clk rst_n}] left bottom right top
add_label -position [list [expr {$right + $gap + 1.0}] [expr {($bottom + $top) / 2}]] \
    -anchor "left center" -color white -size 10 "clk, rst_n"

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

# The margins hold the pin markers and their labels
# The image is drawn with its own display options, which the controls above
# do not reach
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
                 -display_option {Blockages/Routing false}]
if {$view eq "placement"} {
    lappend options -display_option [list "Misc/Detailed view" true] \
        -display_option {Instances/Physical/* false} -display_option {Misc/Instances/* false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options \
    -area [list [expr {$die_left - 24.0}] [expr {$die_bottom - 16.0}] \
                [expr {$die_right + 6.0}] [expr {$die_top + 16.0}]] \
    $::env(PICTURE_PPM)
