# the top's routes keep their open nets here too (droute.tcl), and the eco's routing stops at the
# same bound of rounds
set eco_iterations $route_iterations

# scan_en and test_mode are live in shift mode, and their trees are repaired by the global
# routing stage, so the last repair leaves them as they are
set eco_test_nets 0
# the global routing stage's hold repair stops at once (route.tcl), so what the tree stage's repair
# leaves is repaired here on the extracted routes, with a larger bound than the common 2%
set eco_buffer_percent 4
# on the fifth pass's routes the repair stopped at -3.3 ps of setup on one endpoint
# (u_endpoint/build_next[36]) without its last sizing pass, so the top runs that pass
set eco_last_gasp 1
# that pass brought setup to +1.6 ps on the extracted routes, and -15.3 ps once the changed nets
# were routed, so the repair keeps a margin for the routes it changes, and a second round repairs
# on the new routes. on run "mends, fifth build" a third round left setup and hold where the
# second had (-63.2 and -10.1 ps at SS), so the top runs two
set eco_setup_margin 5
set eco_rounds 2
# in shift mode the paths from the debug access network, trace funnel and scan inputs to their
# receive registers held less hold slack than in func on the fifth pass's routes (sign-off at FF:
# dan_rx_flit[73] -6.6 ps in shift, -1.1 ps in func), since each mode refers its port budgets to
# another edge, so those ports are repaired to 8 ps more margin. func counts the local ports
# from dbg_clk_out and the scan inputs from the mean arrival
set eco_port_hold_ports {scan_in*}
set eco_port_hold_pin_ports {dan_* trc_*}
set eco_port_hold_pin_clock dbg_clk
set eco_port_hold_pin_port dbg_clk_out
set eco_port_hold_margin 8
# on the fifth pass's routes the repair's router stopped on DRT-1231 at the SE pin of one or two
# scan flops in each of three sessions, each time on a scan enable net that the repair had not
# touched, and a plain detailed route of the unchanged routes stopped on the first two. the scan
# enable nets (592, with 13,978 SE pins) are therefore routed again with the repaired ones
set eco_reroute_pins {SE}
set eco_route_tries 6
# with several corners loaded the constraints take the forwarded clock's edge at its port buffer,
# late for a setup check, where sign-off takes the generated clock's early edge with the common
# path's pessimism removed. on the routes of run "mends, fifth build" that edge stood 20.1 ps
# earlier at SS for lnk_w_ready, which u_clock_reset/cfg_enable drives through the west partition
# (-5.5 ps at sign-off, +14.6 ps here), so the repair counts the outputs' budgets from an edge
# that much earlier, in its own sessions only. the orchestrating sessions load no design
set forward_setup_spread 20
if {[info exists stage_input]} {
    set forward_driver [get_pins -of_objects [get_nets dbg_clk_out] -filter "direction == output"]
    set_output_delay -clock dbg_clk -reference_pin $forward_driver -max [expr {550 + $forward_setup_spread}] \
        [get_ports -filter "direction == output" lnk_*]
    set_output_delay -clock dbg_clk -reference_pin $forward_driver -max [expr {400 + $forward_setup_spread}] \
        [get_ports -filter "direction == output" {dan_* trc_*}]
}

# nets that the router left in violation on a round's input lose their wires in the round's repair
# session, and the repair's routing lays them again with the nets it changes. the detailed routes of
# run "mends, sixth build" kept 3 violations at the east partition's edge in the northeast mouth
# (an M2 spacing and two M6 shorts with its blockage), which later sessions do not revisit
if {[info exists stage_input] && [info exists ::env(ECO_PLACED)] && [regexp {^5_eco_[0-9]+$} $::env(ECO_STAGE)]} {
    set violation_report $build_dir/reports/[file rootname $stage_input]_drc.rpt
    if {![file exists $violation_report]} {
        error "no router report $violation_report for the nets in violation"
    }
    set file [open $violation_report]
    set violation_text [read $file]
    close $file
    set violation_nets [lsort -unique [regexp -all -inline {net:\S+} $violation_text]]
    set reopened 0
    foreach entry $violation_nets {
        set net [[ord::get_db_block] findNet [string range $entry 4 end]]
        if {$net eq "NULL"} {
            error "router report names [string range $entry 4 end], which the database lacks"
        }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr reopened
    }
    puts "eco: $reopened nets in violation on $stage_input lose their wires"
}
