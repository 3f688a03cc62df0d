# ==============================================================================
# port_buffers.tcl         A buffer at every input port again
# ==============================================================================

# Setup repair can rebuffer a port's net and leave a load on the port
# itself, behind no buffer (cmd_data[0] and cmd_data[1] at 900 MHz in run
# 23, iss_ready after global routing in run 24). Such a port gets a buffer of its own again, in front of every load.
# The scan enable and mode are left alone, since the functional mode holds
# them.
#
# Repair also moved the buffer of a scan input up to 100 um from its pin and
# upsized it (BUFx6f at scan_in[1], 900 MHz, run 24). The block's setup at
# that pin then moved 7 ps with the input slew, which the timing model does
# not follow, so a scan input takes a buffer at its pin unless its only load
# already is one.
# At routing (port_buffers_scan 0) the scan inputs keep the buffers that the
# tree stage placed, which the timing models already read within 0.02 ps
if {![info exists port_buffers_scan]} {
    set port_buffers_scan 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffered 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    if {[string match scan_* [$port getName]] && !($port_buffers_scan && [string match scan_in* [$port getName]])} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set bare 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    # Clock ports reach the tree, which the tree stage builds
    if {$clock} continue
    if {[string match scan_in* [$port getName]]} {
        set pin [$port getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set only [expr {[llength $loads] == 1 ? [[lindex [$net getITerms] 0] getInst] : "NULL"}]
        if {$only ne "NULL" && [[$only getMaster] getName] eq $::env(PORT_BUFFER)} {
            set location [$only getLocation]
            if {abs([lindex $location 0] / double($dbu) - $x) + abs([lindex $location 1] / double($dbu) - $y) < $::env(PORT_BUFFER_REACH)} continue
        }
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_pins $loads] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer_net
        puts "port buffers: [$port getName] buffered at its pin"
        incr buffered
        continue
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_pins $loads] \
        -buffer_name port_buffer -net_name port_buffer_net
    puts "port buffers: [$port getName] buffered again"
    incr buffered
}
puts "port buffers: $buffered input ports buffered again"
