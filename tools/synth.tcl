# ==============================================================================
# synth.tcl                Synthesis script for the mou netlist
# ==============================================================================

lassign $argv out_dir threads top sdc
set sources [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, LVT first so that it sets the base flavour, SLVT beside it
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}

# Macros come last because the first library sets the time unit
set macros {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap.
# Latches, falling-edge and set/reset flops have no scan twin either. The
# smallest drive strengths crowd the pins. Of the clock gates, only the one
# that the settings name may be used.
set clock_gate $::env(CLOCK_GATE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use $clock_gate

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count $threads

# The descriptor links are 512 words of 9 bits in flops by design
set_memory_limit 8192

# Registers keep their RTL names and polarity, so the netlist can be checked
# register by register against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by module after optimisation across the borders, so that
# each unit can be counted in the flat netlist
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set_clock_gating -cells $clock_gate -min_bits $::env(CLOCK_GATE_MIN_BITS) -except $::env(UNGATED_REGISTERS)

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results          > $out_dir/synth_results.txt
report_cell_usage       > $out_dir/synth_cells.txt
report_estimate         > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/$top.v
