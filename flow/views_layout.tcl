# ==============================================================================
# views_layout.tcl         Abstract, DEF and netlist for hand-off
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
set views   $::env(VIEWS)
set name    $::env(VIEW_NAME)
set_thread_count $::env(THREADS)

read_db $results/12_fill.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Keep-outs of the block's own router
# ------------------------------------------------------------------------------

# The routing obstructions on the reserved M7 tracks and over the notch only
# steered the block's router. Left in, they would become obstructions of the
# abstract and blockages of the DEF, and close both areas to the chip's router.
set obstructions [$block getObstructions]
set blockages    [$block getBlockages]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
puts "views: [llength $obstructions] routing obstructions and [llength $blockages] placement blockages removed"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The abstract still covers the reserved tracks where the merged shapes of the
# neighbouring tracks reach over them, so the tracks are opened afterwards
write_abstract_lef $views/${name}_raw.lef

# The database's die area is the bounding rectangle, so the notch is cut
# from the DEF afterwards
write_def $views/${name}_raw.def

# Fillers and taps hold no logic and are left out of the netlist
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$name.v
