# ==============================================================================
# libraries.tcl            Kit views read by every layout stage
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set macros   {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Stages up to placement time the slow corner alone. From the clock tree on,
# a stage sets corners to {SS FF} before it sources this file, so that hold
# is repaired at the fast corner too. The SRAMs have one view for both.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty {*}$where [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macros {
        read_liberty {*}$where $lib_dir/$macro.lib
    }
}
