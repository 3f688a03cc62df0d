# ==============================================================================
# mou_flow.sdc             Layout constraints, scan control left free
# ==============================================================================

source [file join [file dirname [info script]] mou_grade.sdc]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period 10000       [get_ports apb_pclk]

set setup_uncertainty 35
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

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
# SRAM inputs
# ------------------------------------------------------------------------------

# The SRAM views are typical only, and the kit's flops need up to 10 ps more
# hold at FF than at TT, so the SRAM clock pins carry 10 ps more hold
# uncertainty. A pin's uncertainty replaces the clock's, so setup is set
# there again with the clock's value.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input && name =~ *clk"]
set_clock_uncertainty -setup $setup_uncertainty                 $sram_clock_pins
set_clock_uncertainty -hold  [expr {$hold_uncertainty + 10}] $sram_clock_pins

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

# ------------------------------------------------------------------------------
# clk: command link
# ------------------------------------------------------------------------------

set command_in [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core -max $input_delay $command_in
set_input_delay  {*}$core -min 0 $command_in
set_output_delay {*}$core -max $output_delay [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# ------------------------------------------------------------------------------
# clk: iss_* and cpl_* links
# ------------------------------------------------------------------------------

set link_in  [get_ports {iss_ready cpl_ready}]
set link_out [get_ports {iss_valid iss_data[*] cpl_valid cpl_data[*]}]
set_input_delay  {*}$core -max $input_delay $link_in
set_input_delay  {*}$core -min 0 $link_in
set_output_delay {*}$core -max $output_delay $link_out
set_output_delay {*}$core -min 0 $link_out

# ------------------------------------------------------------------------------
# clk: acknowledgment lanes
# ------------------------------------------------------------------------------

set ack_in [get_ports {ack_valid[*] ack_tag[*]}]
set_input_delay {*}$core -max $ack_delay $ack_in
set_input_delay {*}$core -min 0 $ack_in

# ------------------------------------------------------------------------------
# apb_pclk: APB
# ------------------------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chain 7 holds the apb_pclk registers, chains 0 to 6 the clk registers
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max $input_delay $core_scan_in
set_input_delay  {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $output_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay  {*}$apb  -max $apb_scan_input [get_ports {scan_in[7]}]
set_input_delay  {*}$apb  -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb  -max $apb_scan_output [get_ports {scan_out[7]}]
set_output_delay {*}$apb  -min 0 [get_ports {scan_out[7]}]

# The scan controls reach the registers of both clocks. Their APB-clock delay
# is the core input budget, because at a 10 ns share the crossing bound from
# apb_pclk to clk fails on the enable's paths into the core.
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $input_delay $scan_control
set_input_delay {*}$core -min 0 $scan_control
set_input_delay {*}$apb  -max $input_delay -add_delay $scan_control
set_input_delay {*}$apb  -min 0 -add_delay $scan_control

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

# The request level and the held address and data enter the core through a synchronizer, within one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold across the crossing is not defined
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The acknowledge and ready levels and the read data return through synchronizers, within one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so hold across the crossing is not defined
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
