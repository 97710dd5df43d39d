source flow/common/settings.tcl
set stage_input 3_scan.odb
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/fanout.tcl

source $rc_script
# the platform's clock wire figure averages every layer, but the tree is routed on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ties beside their loads, and a buffer at every port
foreach tie [list $tie_low $tie_high] {
    set cell [lindex $tie 0]
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/[lindex $tie 1]
}
buffer_ports

# a level may fence groups of cells for global placement alone (PLACE names a file of its own,
# which leaves in place_after what takes its fences off again)
set place_after {}
if {[info exists ::env(PLACE)] && $::env(PLACE) ne ""} {
    source $::env(PLACE)
}
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
eval $place_after

# a level may move cells after placement
if {[info exists place_script]} {
    source $place_script
}

# the test pins are held by case analysis in mode func, which keeps them unbuffered
foreach name $test_inputs {
    unset_case_analysis [get_ports $name]
    build_fanout_tree $name
}
estimate_parasitics -placement
repair_design
foreach name $test_inputs {
    set_case_analysis 0 [get_ports $name]
}
global_connect

check_supplies
check_constraints
stage_report 4_gpl
write_db $build_dir/4_gpl.odb
