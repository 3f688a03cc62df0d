# ==============================================================================
# port_path_holds.tcl      Hold buffers on paths from ports into registers
# ==============================================================================

# The specification keeps hold buffers off the path from the command port
# into the register of cmd_ready, since their delay adds to that path's
# setup. This check reads the routed database, takes every cell on a path
# from a port matching PORT_PATH_PORTS into the data pin of a register
# matching PORT_PATH_REGISTERS (the backward cone of the data pins,
# intersected with the forward cone of the ports), and fails on any hold
# buffer among them. Hold repair names its buffers hold*.

read_db $::env(PORT_PATH_DB)
set block [ord::get_db_block]
set registers $::env(PORT_PATH_REGISTERS)
set ports     $::env(PORT_PATH_PORTS)

# A path ends at a flop, a latch, a clock gate or a macro
proc ends_path {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Backward from the registers' data pins
set queue {}
set found 0
foreach inst [$block getInsts] {
    if {![matches [$inst getName] $registers]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        error "port path holds: [$inst getName] has no D pin"
    }
    lappend queue $data
    incr found
}
if {!$found} {
    error "port path holds: no register matches $registers"
}
set behind [dict create]
while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $behind [$inst getName]] || [ends_path $inst]} continue
        dict set behind [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend queue $input }
        }
    }
}

# Forward from the ports, through those cells alone
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [matches [$bterm getName] $ports] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
if {![llength $nets]} {
    error "port path holds: no input port matches $ports"
}
set on_path [dict create]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [$inst getName]
        if {![dict exists $behind $name] || [dict exists $on_path $name]} continue
        dict set on_path $name 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

set holds [lsort [lsearch -all -inline -glob [dict keys $on_path] hold*]]
set lines [list "port path holds: $found registers matching $registers, [dict size $on_path] cells on paths from $ports into them"]
foreach name $holds {
    lappend lines "FAIL  hold buffer $name ([[[$block findInst $name] getMaster] getName]) is on a path from $ports into $registers"
}
lappend lines [expr {[llength $holds] ? "port path holds: FAIL, [llength $holds] hold buffers" : "port path holds: pass, no hold buffer"}]

set report [open $::env(PORT_PATH_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $holds]} {
    exit 1
}
