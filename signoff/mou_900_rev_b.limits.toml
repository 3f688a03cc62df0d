# ==============================================================================
# mou_900_rev_b.limits.toml  900 MHz grade, revision B
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000        # same design as the 800 MHz grade

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.111  # longest bound on a crossing or an asynchronous input: one core cycle

# Core clock 900 MHz at SS, APB clock 100 MHz, scan shift 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Core-clock port budgets keep their share of the period at 800 MHz:
# inputs 500 ps (40%), acknowledgments 650 ps (52%), outputs 440 ps (35.2%)
[[timing.port]]
name       = "cmd_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 35.2]

# Acknowledgment lanes from the receive pipeline
[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_pct = [0.0, 52.0]

# Issue and completion links
[[timing.port]]
name       = "iss_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 35.2]

[[timing.port]]
name       = "cpl_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 35.2]

# APB, 4 ns in and out of its 10 ns clock, as at 800 MHz
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode: the last flop of a chain drives scan_out
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 35.2]

# Scan shift: every port gets the budget of the other 100 MHz interface
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads on every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

# Full-load macro power of the specification, scaled from 800 to 900 MHz
[power.macro_mw]
fakeram7_256x32    = 1.6875
fakeregfile_128x64 = 1.6875
fakeram_256x128    = 4.5

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained rate of one operation per cycle, from the workload run
[[goal]]
figure = "bench_ops_per_kcycle"
min    = 1000

# The 800 MHz grade's pinned outline: 321.192 x 214.380 um (68,857 um2)
[[goal]]
figure = "die_area_um2"
max    = 68860
