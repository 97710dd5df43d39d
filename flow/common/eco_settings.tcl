# bounds and margins of the last repair on the routes, with the level's own (DROUTE, ECO)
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
# more hold margin on the paths from these input ports (see flow/common/eco_repair.tcl)
set eco_port_hold_ports {}
set eco_port_hold_pin_ports {}
set eco_port_hold_pin_clock ""
set eco_port_hold_pin_port ""
set eco_port_hold_margin 0
# the repair's last sizing pass over every violating path
set eco_last_gasp 0
set eco_iterations $route_iterations
# routing sessions of the repair, each after one that stopped on pins without an access point
set eco_route_tries 4
# nets on these pins of any cell lose their wires and are routed again with the repaired ones
set eco_reroute_pins {}
# rounds of repair and routing, each on the routes and parasitics of the one before, until the
# level's slack is met
set eco_rounds 1
if {[info exists ::env(ECO)] && $::env(ECO) ne ""} {
    source $::env(ECO)
}

