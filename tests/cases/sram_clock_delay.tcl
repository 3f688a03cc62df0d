# ==============================================================================
# sram_clock_delay.tcl     Delay chain ahead of one SRAM clock pin
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/12_fill.odb

set block [ord::get_db_block]
set sram  [$block findInst {g_bank[0].u_bank.u_ram.u_macro}]
set pin   [$sram findITerm clk]
if {$sram eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "case: the SRAM clock pin to delay is not in the database"
}

# Eight buffers beside the pin, on nets the parasitics leave unloaded
lassign [$pin getAvgXY] found x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set net [$pin getNet]
$pin disconnect
for {set i 0} {$i < 8} {incr i} {
    set buffer [odb::dbInst_create $block $master case_delay_$i]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$i]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
$pin connect $net
puts "case: [$sram getName]/clk behind 8 buffers"

write_db $::env(CASE_DB)
