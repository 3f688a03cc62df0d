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
# Wires
# ------------------------------------------------------------------------------

# Pin markers are drawn only while their nets and layers are shown, so the
# placement view drops the signal wires from the database in memory rather
# than hiding them
if {$view eq "placement"} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

# The image writer takes its display options only from its own call. The
# notch carries a routing blockage on every layer, which would hide its pins,
# and a cell row is under a pixel high, so cells show only in the detailed view.
# The margins hold the pin markers.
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
