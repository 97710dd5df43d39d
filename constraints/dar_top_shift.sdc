# scan clock
create_clock -name shift_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

create_generated_clock -name dbg_clk_out -source [get_ports ref_clk] -master_clock shift_clk -divide_by 1 [get_ports dbg_clk_out]
set_clock_uncertainty -setup 30 [get_clocks dbg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks dbg_clk_out]

# mode
# test_mode is 1 for a whole test session: the bypass mux drives the tree from ref_clk, the lock is
# not waited for and the clock gates stay open. it is held at the mux's select pins only. with a
# constant 1 at SE the timer passes no edge through ICGx1 and the gate's registers would go untimed,
# so the gates and the lock bypass take test_mode as an input. scan_en is left free so that shift
# and capture are both timed.
set_case_analysis 1 [get_pins u_clock_reset/u_clk_mux.u_sel_inv/A]
set_case_analysis 1 [get_pins u_clock_reset/u_clk_mux.u_mux/B2]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeregfile views are typical only, so their delays get twice the usual margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ports against the mean arrival of shift_clk at the port registers
set data_inputs [get_ports -filter "direction == input" {lnk_* dan_* trc_* scan_en scan_in* test_mode}]
set data_outputs [get_ports -filter "direction == output" {lnk_* dan_* trc_* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max 2000 $data_inputs
set_output_delay {*}$outside -min 0 $data_outputs
set_output_delay {*}$outside -max 2000 $data_outputs

# reset
# rst_n reaches the reset and lock synchronizers, directly and through the pll lock, which falls with it,
# and the gate that forces every ready, valid and credit output low without a clock. it is asynchronous,
# so it carries no hold check, and its paths are bounded to two periods of this mode's clock, the external
# delay of a gated output included. the bench asserts that every gated output is low while rst_n is low.
set_max_delay 20000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# straps
# die_x, die_y and pll_div change only while rst_n is low, which holds the router and the pll for many
# cycles, so one period bounds them and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {die_x* die_y* pll_div*}]
set_false_path -hold -from [get_ports {die_x* die_y* pll_div*}]
