# ==============================================================================
# timing_models.tcl        Port timing of the block against its models
# ==============================================================================

set corner  $::env(MODEL_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(MODEL_NETLIST)
link_design mou
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)

# The model's checks hold no clock uncertainty, which the top adds itself
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ------------------------------------------------------------------------------
# Report readers
# ------------------------------------------------------------------------------

# {clock edge data min max} rows of report_required or report_arrival at a
# port, one per clock edge and data edge; --- stands for no path
proc port_times {command port} {
    with_output_to_variable text [list $command -digits 3 $port]
    set rows {}
    foreach line [split [string trim $text] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_min rise_max fall_min fall_max]} {
            error "timing models: $command [get_full_name $port] printed '$line', which is not understood"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend rows [list $clock $edge rise $rise_min $rise_max] [list $clock $edge fall $fall_min $fall_max]
    }
    return $rows
}

set figures {}
lappend figures "# Port timing of [file tail $::env(MODEL_NETLIST)] at $corner"
lappend figures "# parasitics [file tail $::env(MODEL_SPEF)], constraints [file tail $::env(MODEL_SDC)]"
lappend figures "corner $corner"

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend figures [format "period %s %.3f %s" [get_name $clock] [get_property $clock period] [get_full_name $source]]
        lappend clock_ports [get_full_name $source]
    }
}

# Every figure is read at each input slew of MODEL_SLEWS (ps), set on the data
# and clock ports alike, to hold both table axes of the model's arcs
set slews $::env(MODEL_SLEWS)
lappend figures "slews $slews"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Required times are read with the mode's derates, because the model's setup
# and hold checks hold them and the top derates no check
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    set inputs 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        lappend figures [format "slew %s %s %s %s" $slew $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
        if {$name in $clock_ports} continue
        foreach row [port_times report_required $port] {
            lappend figures "required $slew $name $row"
        }
        incr inputs
    }
}

# ------------------------------------------------------------------------------
# Outputs and clock insertion
# ------------------------------------------------------------------------------

# The model holds its clock-to-output delays and clock tree paths without the
# derates, which the top applies to them again, so both are read without
unset_timing_derate

foreach slew $slews {
    set_input_transition $slew [all_inputs]
    set outputs 0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach row [port_times report_arrival $port] {
            lappend figures "arrival $slew $name $row"
        }
        incr outputs
    }

    with_output_to_variable text {report_clock_latency -digits 3}
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
        } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            if {$clock eq "" || $edge eq ""} {
                error "timing models: latency line '$line' stands under no clock edge"
            }
            lappend figures "latency $slew $clock $edge $early $late"
        }
    }
}

lappend figures "end $inputs inputs $outputs outputs"

set out [open $::env(MODEL_FIGURES) w]
puts $out [join $figures \n]
close $out
puts "timing models: $inputs inputs, $outputs outputs and [llength [all_clocks]] clocks at slews $slews written to [file tail $::env(MODEL_FIGURES)]"
