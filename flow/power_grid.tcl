# ==============================================================================
# power_grid.tcl           Rails, straps and SRAM grids up to M9
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS)
source $results/rules.tcl
set_thread_count $::env(THREADS)

read_db $results/2_floorplan.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -pitch $::env(M6_PITCH) -offset 1.0

# M7 straps sit midway between two reserved tracks, so that their metal and
# the vias under and over them never cover a track kept for the chip's buses.
# The offset counts from the core's left edge to the strap's centre line.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_centre [expr {$reserved_offset + $reserved_pitch / 2.0}]
while {$m7_centre - $::env(M7_WIDTH) / 2.0 < $core_left + 1.0} {
    set m7_centre [expr {$m7_centre + $reserved_pitch}]
}
set m7_offset [expr {$m7_centre - $core_left - $::env(M7_WIDTH) / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -pitch $::env(M7_PITCH) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -pitch $::env(M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -pitch $::env(M9_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default cut arrays between M6 and M7 and between M8 and M9 break the via
# spacing rules of the kit, so their pitch is set here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAMs bring their supplies out as M4 bars, joined by M5 straps over them
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 -width $::env(M5_WIDTH) -pitch $::env(SRAM_M5_PITCH) -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No supply metal on the reserved layer, vias included, may reach a reserved track
set reserved [$tech findLayer $reserved_layer]
set pitch   [expr {round($reserved_pitch * $dbu)}]
set offset  [expr {round($reserved_offset * $dbu)}]
set half    [expr {round($reserved_width * $dbu / 2)}]
set spacing [$reserved getSpacing]
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $reserved} { lappend shapes [list [$box xMin] [$box xMax]] }
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            lassign [$box getViaXY] via_x
            foreach part [$via getBoxes] {
                if {[$part getTechLayer] eq $reserved} {
                    lappend shapes [list [expr {$via_x + [$part xMin]}] [expr {$via_x + [$part xMax]}]]
                }
            }
        }
    }
}
set bad 0
foreach shape $shapes {
    lassign $shape left right
    set low  [expr {$left - $spacing - $half - $offset}]
    set high [expr {$right + $spacing + $half - $offset}]
    if {floor(double($high) / $pitch) * $pitch > $low} { incr bad }
}
puts "power grid: [llength $shapes] supply shapes on $reserved_layer, $bad of them on reserved tracks"
if {$bad} {
    error "power grid: $bad supply shapes on $reserved_layer reach a reserved track"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/3_power.odb
write_def $results/3_power.def
