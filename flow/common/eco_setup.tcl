# a session of the last repair on the routes: corners, parasitics model, layers and bounds
source flow/common/settings.tcl
set repair_corners {SS FF}
set clock_tree_built 1
set stage_input $::env(ECO_INPUT)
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

source flow/common/eco_settings.tcl
