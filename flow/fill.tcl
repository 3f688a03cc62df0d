# ==============================================================================
# fill.tcl                 Filler cells and the final database
# ==============================================================================

set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/11_eco.odb

# Decap cells are left out, because placed after routing they can break the
# spacing to wires that already stand
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db  $results/12_fill.odb
write_def $results/12_fill.def
file mkdir $results/final
write_def     $results/final/mou.def
write_verilog $results/final/mou.v
