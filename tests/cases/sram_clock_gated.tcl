# ==============================================================================
# sram_clock_gated.tcl     One SRAM clock pin moved behind a unit's gate
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/12_fill.odb

set block [ord::get_db_block]
set sram  [$block findInst {g_bank[0].u_bank.u_ram.u_macro}]
set gate  [$block findInst {g_bank[0].u_bank.clockgate$_1}]
if {$sram eq "NULL" || $gate eq "NULL"} {
    error "case: the SRAM or the clock gate is not in the database"
}
set pin [$sram findITerm clk]
$pin disconnect
$pin connect [[$gate findITerm GCLK] getNet]
puts "case: [$sram getName]/clk moved behind [$gate getName]"

write_db $::env(CASE_DB)
