# ==============================================================================
# mou_rev_b.limits.toml      Memory-ordering unit, revision B
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000        # twice the 50,000 cells estimated before synthesis

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.25   # longest bound on a crossing or an asynchronous input

# Core clock 800 MHz at SS, APB clock 100 MHz, scan shift 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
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

# Command link: inputs 500 ps; its ready output takes the block's output budget
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.44]

# Acknowledgment lanes from the receive pipeline
[[timing.port]]
name     = "ack_*"
modes    = ["func"]
input_ns = [0.0, 0.65]

# Issue and completion links: outputs 440 ps; their ready inputs take 500 ps
[[timing.port]]
name      = "iss_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.44]

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.44]

# APB, 4 ns in and out of its 10 ns clock
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode: the last flop of a chain drives scan_out
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.44]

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

# Full-load macro power from the specification
[power.macro_mw]
fakeram7_256x32    = 1.5
fakeregfile_128x64 = 1.5
fakeram_256x128    = 4.0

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

# Pinned outline at the 52% starting utilization of the gated netlist of the
# frozen RTL: an L in a bounding rectangle of 321.192 x 214.380 um (68,857 um2)
[[goal]]
figure = "die_area_um2"
max    = 68860
