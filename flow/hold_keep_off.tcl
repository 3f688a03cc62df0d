# ==============================================================================
# hold_keep_off.tcl        Nets that hold repair leaves alone
# ==============================================================================

# Hold repair may put its delay on any net of a violating path that has setup
# slack to spare, and on a port net it delays every load of the port. Where
# such a net also leads from one of the PORT_CAPTURE_PORTS into a register
# named in HOLD_KEEP_OFF, the delay lands on that register's path from the
# port. Those nets are marked dont_touch while hold is repaired, so that the
# repair delays the capturing registers' own branches instead, and the mark
# is taken off afterwards.

# A cell that ends a timing path: a flop, a clock gate or a macro
proc hold_keep_off_stop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

# The nets on paths from the ports into the data pins of the listed registers
proc hold_keep_off_nets {} {
    set block [ord::get_db_block]
    set behind [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        foreach pattern $::env(HOLD_KEEP_OFF) {
            if {[string match $pattern [$inst getName]]} {
                set data [$inst findITerm D]
                if {$data ne "NULL"} { lappend queue $data }
            }
        }
    }
    if {![llength $queue]} {
        error "hold_keep_off: no register matches HOLD_KEEP_OFF ($::env(HOLD_KEEP_OFF))"
    }
    while {[llength $queue]} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $behind [$net getName]]} continue
        dict set behind [$net getName] $net
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal] || [hold_keep_off_stop [$driver getInst]]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    set kept [dict create]
    set nets {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        foreach pattern $::env(PORT_CAPTURE_PORTS) {
            if {[string match $pattern [$port getName]]} { lappend nets [$port getNet]; break }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {![dict exists $behind [$net getName]] || [dict exists $kept [$net getName]]} continue
        dict set kept [$net getName] $net
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [hold_keep_off_stop [$load getInst]]} continue
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [dict values $kept]
}

# Marks those nets dont_touch and returns the ones that it marked. Nets that
# were marked before (the spares' tie nets) are left out, so that
# hold_keep_off_clear keeps their mark.
proc hold_keep_off_mark {} {
    set marked {}
    foreach net [hold_keep_off_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend marked $net
        }
    }
    puts "hold repair: [llength $marked] nets from the ports into $::env(HOLD_KEEP_OFF) left alone"
    return $marked
}

# Setup repair mends hold on the way, without the mark, since the mark would
# keep it off these very paths. The hold buffers that it put on them are
# taken out again before hold repair, which then runs with the mark.
proc hold_keep_off_unbuffer {} {
    set names {}
    foreach net [hold_keep_off_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match hold* [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
    }
    puts "timing repair: [llength $names] hold buffers taken off the paths into $::env(HOLD_KEEP_OFF)"
    # remove_buffers without arguments would strip every buffer
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

proc hold_keep_off_clear {marked} {
    foreach net $marked {
        $net setDoNotTouch 0
    }
}
