# ==============================================================================
# sram_clock_open.tcl      One register-file write clock left open
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/12_fill.odb

# The write clock has no timing check, so only the Liberty finds it as a sink
set block [ord::get_db_block]
set sram  [$block findInst {u_table.g_ram[0].u_ram.u_macro}]
set pin   [$sram findITerm wclk]
if {$sram eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "case: the write clock pin to open is not in the database"
}
$pin disconnect
puts "case: [$sram getName]/wclk disconnected"

write_db $::env(CASE_DB)
