# ==============================================================================
# sram_clock_free.tcl      One SRAM clock pin moved onto the free clock
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/12_fill.odb

set block [ord::get_db_block]
set sram  [$block findInst {g_bank[0].u_bank.u_ram.u_macro}]
set gate  [$block findInst {g_bank[0].u_bank.u_ram.u_clock.u_cell}]
if {$sram eq "NULL" || $gate eq "NULL"} {
    error "case: the SRAM or its clock gate is not in the database"
}
set net [[$gate findITerm CLK] getNet]
set pin [$sram findITerm clk]
$pin disconnect
$pin connect $net
puts "case: [$sram getName]/clk moved onto [$net getName], ahead of its gate"

write_db $::env(CASE_DB)
