# ==============================================================================
# port_buffers.tcl         A buffer at every input port again
# ==============================================================================

# Setup repair can rebuffer a port's net and leave a load on the port
# itself, behind no buffer (cmd_data[0] and cmd_data[1] at 900 MHz in run
# 23). Such a port gets a buffer of its own again, in front of every load.
# The scan ports are left alone, since the functional mode holds them.
set block [ord::get_db_block]
set buffered 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    if {[string match scan_* [$port getName]]} continue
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
    if {!$bare || $clock} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_pins $loads] \
        -buffer_name port_buffer -net_name port_buffer_net
    puts "port buffers: [$port getName] buffered again"
    incr buffered
}
puts "port buffers: $buffered input ports buffered again"
