# shift clock
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

# mode
# test_mode is 1 for a whole test session and holds every clock gate open. it is timed as an input
# with the configuration and not held by case analysis: with a constant 1 at SE the timer passes no
# edge through ICGx1, and the gate's registers would go untimed. scan_en stays free so that shift
# and capture are both timed.

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeregfile views are typical only, so their delays get twice the usual margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean arrival of shift_clk at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan chains and enable, from the test pins at the top's corner
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max 4000 $scan_inputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]

# functional ports in capture, with their functional budgets
set link_inputs [get_ports {lnk_rx_valid lnk_rx_vc lnk_rx_flit* lnk_tx_credit* lnk_up}]
set link_outputs [get_ports {lnk_rx_credit* lnk_tx_valid lnk_tx_vc lnk_tx_flit* lnk_ready}]
set_input_delay {*}$outside -min 0 $link_inputs
set_input_delay {*}$outside -max 600 $link_inputs
set_output_delay {*}$outside -min 0 $link_outputs
set_output_delay {*}$outside -max 600 $link_outputs

set switch_inputs [get_ports {sw_rx_credit* sw_tx_valid sw_tx_vc sw_tx_flit*}]
set switch_outputs [get_ports {sw_rx_valid sw_rx_vc sw_rx_flit* sw_rx_dest* sw_tx_credit*}]
set_input_delay {*}$outside -min 0 $switch_inputs
set_input_delay {*}$outside -max 400 $switch_inputs
set_output_delay {*}$outside -min 0 $switch_outputs
set_output_delay {*}$outside -max 400 $switch_outputs

set config_inputs [get_ports {rst_n test_mode cfg_link_usable* cfg_enable cfg_force_down cfg_relink cfg_lost_limit* cfg_clear* cfg_sticky_clear*}]
set status_outputs [get_ports sts_*]
set_input_delay {*}$outside -min 0 $config_inputs
set_input_delay {*}$outside -max 500 $config_inputs
set_output_delay {*}$outside -min 0 $status_outputs
set_output_delay {*}$outside -max 500 $status_outputs

# asynchronous port enable
# cfg_port_en forces lnk_ready, lnk_tx_valid and lnk_rx_credit low without a clock. It
# has no launching register to hold against, and is bounded to one functional cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports cfg_port_en]
set_false_path -hold -from [get_ports cfg_port_en]

# straps
# cfg_side and the die position change only in reset, so they are bounded to one
# functional cycle and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {cfg_side* cfg_die_x* cfg_die_y*}]
set_false_path -hold -from [get_ports {cfg_side* cfg_die_x* cfg_die_y*}]
