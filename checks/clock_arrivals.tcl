# ==============================================================================
# clock_arrivals.tcl       Clock insertion and skew over every sink
# ==============================================================================

set corner  $::env(CLOCK_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set limited       clk
set insertion_max $::env(CLOCK_INSERTION_MAX_PS)
set skew_max      $::env(CLOCK_SKEW_MAX_PS)

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins come from the timer. SRAM clock pins are taken from the
# Liberty of every macro instead, because a write clock without timing checks
# (fakeregfile wclk) is no register clock pin, and an open pin is on no clock.
set block [ord::get_db_block]
set gated {}
set todo {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} { lappend todo $output }
}
while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $gated $net]} continue
    dict set gated $net 1
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend todo $output }
    }
}

proc behind_gate {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    return [expr {$net ne "NULL" && [dict exists $::gated $net]}]
}

# An SRAM clock pin must be driven straight by a clock gate of its own
# wrapper, and that gate must sit on the free clock, behind no other gate
proc wrapper_of {name} {
    set levels [split $name .]
    set drop [expr {[lindex $levels end] eq "u_cell" ? 3 : 2}]
    return [join [lrange $levels 0 end-[expr {$drop - 1}]] .]
}

proc sram_gate_fault {inst iterm} {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set gate ""
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set gate [$driver getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        return "SRAM clock pin $name sits behind no clock gate"
    }
    if {[wrapper_of [$gate getName]] ne [wrapper_of [$inst getName]]} {
        return "SRAM clock pin $name sits behind [$gate getName], which is not its wrapper's gate"
    }
    set input [[$gate findITerm CLK] getNet]
    if {$input ne "NULL" && [dict exists $::gated $input]} {
        return "SRAM clock pin $name sits behind [$gate getName], which sits behind another clock gate"
    }
    return ""
}

set kind {}
set pins {}
foreach pin [all_registers -clock_pins] {
    dict set kind [get_full_name $pin] [expr {[behind_gate $pin] ? "gated" : "register"}]
    dict set pins [get_full_name $pin] $pin
}
set macros 0
set sram_gated {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set found 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set port [$pin liberty_port]
        if {$port eq "NULL" || ![get_property $port is_clock]} continue
        dict set kind [get_full_name $pin] sram
        dict set pins [get_full_name $pin] $pin
        set fault [sram_gate_fault $inst [sta::sta_to_db_pin $pin]]
        if {$fault ne ""} { lappend sram_gated $fault }
        incr found
    }
    if {!$found} {
        error "clock arrivals: macro [$inst getName] ([[$inst getMaster] getName]) has no clock pin in its Liberty"
    }
}
if {!$macros} {
    error "clock arrivals: the design holds no macro, so no SRAM clock pin is counted"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# {clock {min early max late}} in ps of the rising clock edge at the pin, as a
# rise; a sink reached only by the falling edge or inverted is not clocked
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> clock how]} continue
            if {$how ne "prop"} {
                error "clock arrivals: $clock reaches [get_full_name $pin] as an ideal clock"
            }
            set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
            set time [expr {([$path arrival] - $rise) * 1e12}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

set unclocked {}
set sram_foreign {}
set groups {}
dict for {name what} $kind {
    set times [arrivals [dict get $pins $name]]
    if {![dict size $times]} {
        lappend unclocked "$name ($what)"
        continue
    }
    dict for {clock sides} $times {
        if {![dict exists $sides max] || ![dict exists $sides min]} {
            lappend unclocked "$name ($what, $clock early or late missing)"
            continue
        }
        if {$what eq "sram" && $clock ne $limited} {
            lappend sram_foreign "$name ($clock)"
        }
        foreach group [list $what all] {
            dict lappend groups $clock,$group [list [dict get $sides min] [dict get $sides max] $name]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Clock arrivals at $corner with extracted parasitics and propagated clocks"
lappend lines "Constraints [file tail $::env(CLOCK_SDC)], parasitics [file tail $::env(CLOCK_SPEF)], database [file tail $::env(CLOCK_DB)]"
lappend lines "Times are late arrivals of the rising edge in ps, and skew is the late maximum less the late minimum"
lappend lines ""
lappend lines [format "%-9s %-11s %6s %9s %9s %9s %9s  %s" clock sinks count early_min late_min late_max skew latest]
set faults {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach group {register gated sram all} {
        if {![dict exists $groups $clock,$group]} {
            if {$group in {register all}} { lappend faults "$clock reaches no [expr {$group eq "all" ? "sink" : $group}]" }
            continue
        }
        set rows [dict get $groups $clock,$group]
        set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
        set late_sorted [lsort -real -index 1 $rows]
        set late_min [lindex $late_sorted 0 1]
        set latest [lindex $late_sorted end]
        set late_max [lindex $latest 1]
        set skew [expr {$late_max - $late_min}]
        lappend lines [format "%-9s %-11s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock \
            [dict get {register {free flops} gated {gated flops} sram {SRAM pins} all all} $group] [llength $rows] \
            $early $late_min $late_max $skew [lindex $latest 2]]
        if {$clock eq $limited && $group eq "all"} {
            if {$late_max > $insertion_max} {
                lappend faults [format "%s insertion %.1f ps is over %s ps at %s" $clock $late_max $insertion_max [lindex $latest 2]]
            }
            if {$skew > $skew_max} {
                lappend faults [format "%s skew %.1f ps is over %s ps" $clock $skew $skew_max]
            }
        }
    }
}
lappend lines ""
lappend lines "Limits on $limited: insertion $insertion_max ps, skew $skew_max ps"

# Setup and hold at the clock gates' enables, which sign-off counts into its
# slack; the worst of each is reported here for the gated tree's records
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {[llength $enables]} {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -to $enables -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            lappend faults "no $check check at the enables of [llength $enables] clock gates"
            continue
        }
        set end [lindex $ends 0]
        lappend lines [format "Clock gates: worst %-5s slack %7.1f ps at %s from %s" $check \
            [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
} else {
    lappend lines "Clock gates: none in the design"
}

# Worst hold at the SRAM inputs, whose views are typical only, and at the
# flops, apart
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && ![get_property $port is_clock]} { lappend sram_inputs $pin }
    }
}
foreach {what pins} [list "SRAM inputs" $sram_inputs "flops" [all_registers -edge_triggered -data_pins]] {
    set ends [find_timing_paths -to $pins -path_delay min -group_path_count 1]
    if {![llength $ends]} {
        lappend faults "no hold check at the $what"
        continue
    }
    set end [lindex $ends 0]
    lappend lines [format "Hold: worst slack %7.1f ps at the %s, at %s" [expr {[$end slack] * 1e12}] $what \
        [get_full_name [$end pin]]]
}
set sram_count [llength [lsearch -all [dict values $kind] sram]]
set gated_count [llength [lsearch -all [dict values $kind] gated]]
lappend lines "Sinks: [dict size $kind], of them $gated_count flops behind clock gates and $sram_count SRAM clock pins on $macros macros, each behind its wrapper's gate"
foreach fault $sram_gated {
    lappend faults $fault
}
foreach name $sram_foreign {
    lappend faults "SRAM clock pin $name is not on $limited"
}

if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] sinks have no arrival of a rising clock edge"
    foreach name [lrange [lsort $unclocked] 0 9] {
        lappend lines "  no arrival: $name"
    }
}
foreach fault $faults {
    lappend lines "FAIL  $fault"
}
lappend lines [expr {[llength $faults] ? "clock arrivals: FAIL" : "clock arrivals: pass"}]

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
