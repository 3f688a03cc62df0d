# ==============================================================================
# sram_clock_foreign.tcl   One SRAM clock pin moved onto the APB clock
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/12_fill.odb

set block [ord::get_db_block]
set sram  [$block findInst {g_bank[0].u_bank.u_ram.u_macro}]
set net   [$block findNet clknet_0_apb_pclk]
if {$sram eq "NULL" || $net eq "NULL"} {
    error "case: the SRAM or the APB clock's root net is not in the database"
}
set pin [$sram findITerm clk]
$pin disconnect
$pin connect $net
puts "case: [$sram getName]/clk moved onto [$net getName]"

write_db $::env(CASE_DB)
