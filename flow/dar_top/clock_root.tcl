# the tool's latency balancing starts from the port of the clock's root net, and the debug
# clock starts at the pll's output pin (a null port: a crash in dbBTerm::getBBox). the tree is
# therefore built for ref_clk through the bypass mux, with test_mode free so that the gates pass
# the clock, and with the pll's reference pin off the net until the tree is built
foreach clock [all_clocks] {
    delete_clock $clock
}
unset_case_analysis [get_ports test_mode]
unset_disable_timing -from B1 -to Y [get_cells u_clock_reset/u_clk_mux.u_mux]
create_clock -name tree_root -period 1000 [get_ports ref_clk]
set reference_detached [detach_clock_pins $block dar_pll]
