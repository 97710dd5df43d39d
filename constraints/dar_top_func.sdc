# debug clock
# the pll is a black box, so the debug clock starts at its output pin
create_clock -name dbg_clk -period 1000 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks dbg_clk]
set_clock_uncertainty -hold 10 [get_clocks dbg_clk]

create_generated_clock -name dbg_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports dbg_clk_out]
set_clock_uncertainty -setup 30 [get_clocks dbg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks dbg_clk_out]

# reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# mode
# the bypass mux selects the pll output and every scan flop takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the timer builds its clock network without the case analysis, so ref_clk would reach every register
# through the bypass mux as a second clock. its arc through the mux is cut, since the mux selects the pll here.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset/u_clk_mux.u_mux]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeregfile views are typical only, so their delays get twice the usual margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ports
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set local_inputs [get_ports -filter "direction == input" {dan_* trc_*}]
set local_outputs [get_ports -filter "direction == output" {dan_* trc_*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# links, debug access network and trace funnel
# the parties clock their port registers from dbg_clk_out, so their budgets count from the edge at that
# pin. the timer adds the forwarded clock's propagated latency to the port, which is 0 before the tree.
# with several corners in one session (the flow's repairs) OpenSTA mixes them in a generated clock's
# latency: at SS the edge at dbg_clk_out came out with FF delays, 258 ps for 478. there the same edge
# is taken as dbg_clk at the port buffer's output, which the timer follows corner by corner. that
# needs the built tree: a delay with a reference pin must not be deleted with its clock, which the
# tree stage does (see /opt/signoff/sdc.tcl).
set pin_edge [list -clock dbg_clk_out]
if {[llength [sta::scenes]] > 1 && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set port_driver [get_pins -of_objects [get_nets dbg_clk_out] -filter "direction == output"]
    set pin_edge [list -clock dbg_clk -reference_pin $port_driver]
}

set_input_delay {*}$pin_edge -min 0 $link_inputs
set_input_delay {*}$pin_edge -max 550 $link_inputs
set_output_delay {*}$pin_edge -min 0 $link_outputs
set_output_delay {*}$pin_edge -max 550 $link_outputs

set_input_delay {*}$pin_edge -min 0 $local_inputs
set_input_delay {*}$pin_edge -max 400 $local_inputs
set_output_delay {*}$pin_edge -min 0 $local_outputs
set_output_delay {*}$pin_edge -max 400 $local_outputs

# scan, not shifting in this mode, against the mean arrival of dbg_clk at the scan registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dbg_clk]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max 500 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$outside -max 500 $scan_outputs

# reset
# rst_n reaches the reset and lock synchronizers, directly and through the pll lock, which falls with it,
# and the gate that forces every ready, valid and credit output low without a clock. it is asynchronous,
# so it carries no hold check, and its paths are bounded to two debug clock periods, the external delay of
# a gated output included, which holds the gate within two cycles at the far side of the die.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# straps
# die_x, die_y and pll_div change only while rst_n is low, which holds the router and the pll for many
# cycles, so one period bounds them and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {die_x* die_y* pll_div*}]
set_false_path -hold -from [get_ports {die_x* die_y* pll_div*}]
