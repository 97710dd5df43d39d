source flow/common/settings.tcl
set clock_tree_built 1
set stage_input 5_grt.odb
source flow/common/open.tcl
source flow/common/report.tcl

# a level may bound the routing rounds (DROUTE names a file of its own for this stage)
set route_allow_open 0
if {[info exists ::env(DROUTE)] && $::env(DROUTE) ne ""} {
    source $::env(DROUTE)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $build_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report \
    -droute_end_iter $route_iterations -verbose 1

# antenna repair reroutes only what it touched
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report \
        -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt

set violations [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]] : 0}]
puts "routing violations: $violations"
if {![design_is_routed -verbose]} {
    # a level may keep its routes with open nets (route_allow_open in its DROUTE file), which the
    # stage report and sign-off then show; otherwise the routes are kept for diagnosis under
    # another name, and the stage fails
    if {!$route_allow_open} {
        write_db $build_dir/5_route_unrouted.odb
        error "nets are left unrouted"
    }
    puts "nets are left unrouted, and the level allows it"
}
stage_report 5_route 1 0
write_db $build_dir/5_route.odb
