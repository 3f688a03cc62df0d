# ==============================================================================
# port_hold_reference.tcl  Earliest port launch of each corner, for hold
# ==============================================================================

# Sign-off times each corner alone and counts the port budgets from the
# register nearest that corner's mean clock arrival on extracted wires. This
# session holds one reference pin for all its corners, picked when the
# constraints were read, before any wires, so its ports can launch up to
# 14 ps later than sign-off's. Each corner's earliest register within
# PORT_HOLD_WINDOW of its mean is added as a further hold reference, and hold
# then takes the earliest of them at every corner. Sourced once parasitics
# are loaded.

set clock [lindex [get_clocks clk] 0]
set head  "([get_name $clock] ^) r "
set rise  [sta::time_sta_ui [lindex [$clock waveform] 0]]
set held_ports [get_ports $::env(PORT_HOLD_PORTS)]

# ------------------------------------------------------------------------------
# Early and late arrival of every register of the tree
# ------------------------------------------------------------------------------

set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set arrivals $scene $pin [list [expr {$early - $rise}] [expr {$late - $rise}]]
        }
    }
}
if {![dict size $arrivals]} {
    error "port hold reference: no register arrival of clk was read"
}

# ------------------------------------------------------------------------------
# Hold references
# ------------------------------------------------------------------------------

# Sign-off ranks by the midpoint of early and late, which moves by a fraction
# of a ps between timers, and launches at its pick's early arrival
set added {}
dict for {scene pins} $arrivals {
    set total 0.0
    dict for {pin times} $pins { set total [expr {$total + ([lindex $times 0] + [lindex $times 1]) / 2}] }
    set mean [expr {$total / [dict size $pins]}]
    set best ""
    dict for {pin times} $pins {
        lassign $times early late
        if {abs(($early + $late) / 2 - $mean) > $::env(PORT_HOLD_WINDOW)} continue
        if {$best eq "" || $early < [lindex $best 1]} { set best [list $pin $early [get_full_name $pin]] }
    }
    lassign $best pin early name
    puts [format "port hold reference: %-3s mean %7.2f, %s early %7.2f" $scene $mean $name $early]
    if {$name ni $added} {
        set_input_delay -clock $clock -reference_pin $pin -min 0 -add_delay $held_ports
        lappend added $name
    }
}
