# ==============================================================================
# mou_shift.sdc            Scan shift mode at 100 MHz
# ==============================================================================

source [file join [file dirname [info script]] mou_grade.sdc]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode keeps the test mode on
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

# ------------------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------------------

set core_in [get_ports {cmd_valid cmd_data[*] iss_ready cpl_ready ack_valid[*] ack_tag[*]
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {cmd_ready iss_valid iss_data[*] cpl_valid cpl_data[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ------------------------------------------------------------------------------
# apb_pclk ports
# ------------------------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------

set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 4000 $scan_control
set_input_delay {*}$core -min 0    $scan_control
set_input_delay {*}$apb  -max 4000 -add_delay $scan_control
set_input_delay {*}$apb  -min 0    -add_delay $scan_control

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The resets feed only the first flops of two-flop synchronizers. Each is timed
# from its own clock's edge, and the bound replaces its cycle.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports apb_presetn]
# Asynchronous reset inputs, each bounded to one core cycle into its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# A reset edge may land anywhere in the cycle, so a hold check on it means nothing
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ------------------------------------------------------------------------------

# Functional crossings stay bounded in shift, where both clocks run at 10 ns but are still unrelated
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold across the crossing is not defined
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Functional crossings stay bounded in shift, where both clocks run at 10 ns but are still unrelated
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so hold across the crossing is not defined
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
