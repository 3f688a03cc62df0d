# ==============================================================================
# port_captures.tcl        Register branches split off shared port nets
# ==============================================================================

# A register that captures straight from an input port needs hold delay at
# FF, since the port's earliest arrival is the clock edge itself. Where the
# same net, or one behind a buffer or inverter on it, also feeds logic, the
# registers get a buffer of their own, so that hold repair delays only their
# branch and not the logic's setup path. Setup repair may have put a few
# buffers or inverters between the port and the registers, so chains of
# them are followed five deep.
set split 0
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set matched 0
    foreach pattern $::env(PORT_CAPTURE_PORTS) {
        if {[string match $pattern [$port getName]]} { set matched 1 }
    }
    if {!$matched || [$port getIoType] ne "INPUT"} continue
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set captures {}
            set others 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend captures [sta::find_pin [$load getName]]
                    continue
                }
                incr others
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
            if {[llength $captures] && $others} {
                insert_buffer -buffer_cell $::env(PORT_CAPTURE_BUFFER) -load_pins $captures \
                    -buffer_name port_capture -net_name port_capture
                incr split
            }
        }
        set nets $next
    }
}
puts "port captures: $split register branches split off shared port nets"
