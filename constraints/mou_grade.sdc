# ==============================================================================
# mou_grade.sdc            Core period and port budgets per grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

# MOU_GRADE comes from the flow's environment or from the sign-off mode's
# variables. Without it the constraints are those of the 800 MHz block.
if {[info exists ::MOU_GRADE] && $::MOU_GRADE ne ""} {
    set grade $::MOU_GRADE
} elseif {[info exists ::env(MOU_GRADE)] && $::env(MOU_GRADE) ne ""} {
    set grade $::env(MOU_GRADE)
} else {
    set grade 800
}

# ------------------------------------------------------------------------------
# Budgets in ps
# ------------------------------------------------------------------------------

# At 800 MHz the scan ports of apb_pclk keep the core ports' absolute budgets.
# At 900 MHz every port keeps the share of its clock's period that the core
# ports have at 800 MHz, so the scan ports of apb_pclk take shares of 10 ns.
switch -- $grade {
    800 {
        set clk_period      1250
        set input_delay     500
        set ack_delay       650
        set output_delay    440
        set apb_scan_input  500
        set apb_scan_output 440
    }
    900 {
        set clk_period      1111
        set input_delay     [expr {0.400 * $clk_period}]
        set ack_delay       [expr {0.520 * $clk_period}]
        set output_delay    [expr {0.352 * $clk_period}]
        set apb_scan_input  [expr {0.400 * 10000}]
        set apb_scan_output [expr {0.352 * 10000}]
    }
    default {
        error "mou_grade.sdc: no budgets for grade '$grade'"
    }
}
