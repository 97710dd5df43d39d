source flow/common/settings.tcl
set repair_corners {SS FF}
set clock_tree_built 1
set stage_input 5_cts.odb
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/clock_pins.tcl

source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_propagated_clock [all_clocks]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# a level may bound the repair and the router's rounds (REPAIR names a file of its own for these stages)
set hold_buffer_percent 30
set repair_args {}
set congestion_rounds 100
set route_allow_congestion 0
# a second round repairs what legalisation and the new routes took back: on dar_link_ew the
# hold repair ended at +15.0 ps at FF, and the stage at -3.6 ps after detailed placement
set repair_rounds 2
if {[info exists ::env(REPAIR)] && $::env(REPAIR) ne ""} {
    source $::env(REPAIR)
}
# and a file of its own for global routing alone (ROUTE)
if {[info exists ::env(ROUTE)] && $::env(ROUTE) ne ""} {
    source $::env(ROUTE)
}

set congestion $build_dir/reports/5_grt_congestion.rpt
# the router writes no report on a route without overflow, so each route first removes the report
# of the one before, and a clean last route leaves a report that says so
file delete $congestion
set route_flags [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations $congestion_rounds -congestion_report_file $congestion -verbose {*}$route_flags

# repair on the routes' parasitics, each round legalised and rerouted where cells moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement $place_displacement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion {*}$route_flags

for {set round 1} {$round <= $repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    if {[catch {repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
            -max_buffer_percent $hold_buffer_percent {*}$repair_args -verbose} message]} {
        # the bound ends the repair with RSZ-0060, and what is left stays open
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "repair stopped at the bound of $hold_buffer_percent% buffers"
    }
    global_route -start_incremental
    detailed_placement -max_displacement $place_displacement
    file delete $congestion
    global_route -end_incremental -congestion_report_file $congestion {*}$route_flags
}

if {![file exists $congestion]} {
    set note [open $congestion w]
    puts $note "# the last global route of this stage ended without overflow, and the router wrote no report"
    close $note
}

estimate_parasitics -global_routing
global_connect
report_clock_tree 5_grt_clock_tree
check_supplies
stage_report 5_grt 1
write_guides $build_dir/5_grt.guide
write_db $build_dir/5_grt.odb
