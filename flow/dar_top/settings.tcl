set top dar_top
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set sdc constraints/dar_top_func.sdc

# partitions and pll
set partition_masters {dar_link_ns dar_link_ew}
set extra_lefs [list views/dar_pll.lef]
set extra_libs [dict create SS views/dar_pll_ss.lib TT views/dar_pll_tt.lib FF views/dar_pll_ff.lib]
foreach master $partition_masters {
    lappend extra_lefs build/$master/views/$master.lef
    foreach name {SS TT FF} {
        dict lappend extra_libs $name build/$master/views/${master}_[string tolower $name].lib
    }
}

# synthesis and repair
# the partitions enter synthesis as black boxes made from their RTL
set synth_black_boxes $partition_masters
set synth_vts {LVT RVT}
set synth_flop_arrays 1
set place_vts {LVT RVT SLVT}
# the two flops of the reset synchronizer assert asynchronously, and DFFASRHQNx1 is the kit's only such flop
set dont_use [lsearch -all -inline -not $dont_use DFFASRHQN*]
set dont_use_synth [lsearch -all -inline -not $dont_use_synth DFFASRHQN*]

# constraints
# check_setup of this timer counts only clocked arrivals at a setup check, so it reports these
# categories although they are bounded or have nothing to time yet:
#   max_delay        every path to it starts at rst_n, a strap or the pll lock, which set_max_delay bounds
#   clock_output     dbg_clk_out carries the forwarded debug clock and has no data check of its own
#   unstitched_scan  the partitions' scan_out pins have no arc until the chains are stitched
set accepted_unconstrained {max_delay clock_output unstitched_scan}

# hold margin of the repairs
# of 8,182 endpoints under the common 15 ps margin at FF, 6,641 were scan hops within one gate's
# registers at +2 to +15 ps and 971 failed outright, and the repair's bound of 8% went mostly on the
# first (runs/dar_top_clock.rst, "Measured balance after the tree"). the partitions' timing views are
# written one corner a session, so flat timing through their pins agrees with the top's own to a few
# ps, and 5 ps covers that; sign-off's hold carries the SDC's 10 ps of uncertainty besides.
set hold_margin 5

# floorplan
set row_margin 1.08
set notch 48.6
set channel 12.0
set pll_keepout 5.0
set pll_margin 5.4
set macro_channel 8.64
set outline_script flow/dar_top/outline.tcl
set floorplan_scripts {
    flow/dar_top/blocks.tcl
    flow/dar_top/pins.tcl
    flow/dar_top/reference.tcl
}
set reference_buffer BUFx4_ASAP7_75t_L

# power grid
set pdn_script flow/dar_top/pdn.tcl
set bump_pitch 40.32
set bump_pad 16.0
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_offset 2.52
set vddpll_width 1.0
set drop_width 0.288

# scan
# the reset and lock synchronizers are kept out of the chains, because a shift through them would
# reset the router, and the reset synchronizer's DFFASRHQNx1 has no scan twin
set scan_excluded {u_clock_reset/u_reset_sync/* u_clock_reset/u_lock_sync/*}
# chains 0 to 15 run through the partitions, and the top's own flops take scan ports 16 to 23
set scan_chains 8
set scan_first_chain 16
set scan_order clock

# clock tree
set clock_outputs {dbg_clk_out}
set clock_root_script flow/dar_top/clock_root.tcl
# the tool leaves gated leaves unsplit under 200 sinks, and the fourth pass's sram clock pins hung on a
# leaf 30 um away (117.6 ps at TT) and on a net that feeds gates: the partitions' leaves step serves the
# top too, from the clock mux's net (clock pin slew at TT on the fourth pass's tree, estimated on its
# placement: 117.6 ps with 9 pins over 60, and 48.8 ps with none after the step)
set clock_leaf_script flow/common/clock_leaves.tcl
set clock_balance_script flow/dar_top/clock_balance.tcl
set clock_balance_rounds 3
set clock_balance_tolerance 10
set clock_balance_late 18
set clock_balance_step 18
set clock_balance_buffer BUFx4_ASAP7_75t_L

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.80
set place_script flow/dar_top/notches.tcl
# global placement can leave a loosely tied cell inside the pll keep-out, whose blockage is 40 um wide and
# 34 um high, and detailed placement needs twice its usual reach in sites and rows to move it out
set place_displacement {1000 200}
