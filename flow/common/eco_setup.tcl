# what the last repair on the routes and its routing sessions share: corners, parasitics model,
# layers, and the level's routing and repair bounds
source flow/common/settings.tcl
set repair_corners {SS FF}
set clock_tree_built 1
# the repair opens the routed database; its routing sessions open the repaired one (ECO_ROUTE_INPUT)
if {[info exists ::env(ECO_ROUTE_INPUT)]} {
    set stage_input $::env(ECO_ROUTE_INPUT)
} else {
    set stage_input 5_route.odb
}
source flow/common/open.tcl
source flow/common/report.tcl

source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_propagated_clock [all_clocks]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# the routing bounds of the level's detailed routing hold here too
set route_allow_open 0
if {[info exists ::env(DROUTE)] && $::env(DROUTE) ne ""} {
    source $::env(DROUTE)
}

# a level may set the margins and bounds of its last repair (ECO names a file of its own)
set eco_hold_margin $hold_margin
set eco_setup_margin $setup_margin
set eco_buffer_percent 2
set eco_test_nets 0
# more hold margin on the paths from these input ports (see flow/common/eco.tcl)
set eco_port_hold_ports {}
set eco_port_hold_margin 0
# the repair's last sizing pass over every violating path
set eco_last_gasp 0
set eco_iterations $route_iterations
# routing sessions of the repair, each after one that stopped on pins without an access point
set eco_route_tries 4
# nets on these pins of any cell lose their wires and are routed again with the repaired ones
set eco_reroute_pins {}
if {[info exists ::env(ECO)] && $::env(ECO) ne ""} {
    source $::env(ECO)
}

