# ==============================================================================
# port_path_hold.tcl       Hold buffer on a cmd_data port net
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/12_fill.odb

# A buffer named as hold repair names its own, between the port and all of
# its loads, as hold repair put four at 800 MHz before release 1.2
set block [ord::get_db_block]
set port  [$block findBTerm {cmd_data[17]}]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "case: port cmd_data\[17\] is not in the database"
}
set net    [$port getNet]
set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master hold_case]
set out    [odb::dbNet_create $block hold_case_net]
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $out
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
}
lassign [[lindex $loads 0] getAvgXY] found x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "case: hold_case between cmd_data\[17\] and [llength $loads] loads"

write_db $::env(CASE_DB)
