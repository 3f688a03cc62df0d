# ==============================================================================
# scan_swap.tcl            Swap every flop for its scan twin
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/3_power.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The kit's scan_replace crashes on this library, so each DFFHQN is rebuilt as
# the SDFH of the same drive and flavour under the same name. SDFH has only QN,
# so the function is kept and the chains invert from stage to stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(L|SL)$} $master -> drive flavour]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        error "scan swap: $master has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates come out of synthesis with their test enable tied low. On
# scan_en, every gate opens in shift, so every flop behind one shifts too.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set tie [$enable getNet]
    if {$tie ne "NULL" && $tie ne $scan_enable} {
        $enable disconnect
        if {[lsearch -exact $ties $tie] < 0} { lappend ties $tie }
    }
    $enable connect $scan_enable
    incr gates
}

# Tie cells whose only loads were test enables go with them
foreach tie $ties {
    if {[llength [$tie getITerms]] > 1 || [llength [$tie getBTerms]]} continue
    foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie
}
puts "scan swap: $gates clock gates on scan_en"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left left without a scan twin"
if {$left} {
    error "scan swap: $left flops have no scan twin"
}

global_connect

write_db  $results/4_scan.odb
write_def $results/4_scan.def
