source flow/common/settings.tcl
set repair_corners {SS FF}
set clock_tree_built 1
# a level with a last repair on its routes (ECO), a drive repair after it (DRIVE), a round of
# the last repair after that (FIX) and the top's flat repair in one or two rounds (FLAT, FLAT2)
# finishes from the last of them
if {[info exists ::env(FLAT2)] && $::env(FLAT2) ne ""} {
    set stage_input 5_flat2.odb
} elseif {[info exists ::env(FLAT)] && $::env(FLAT) ne ""} {
    set stage_input 5_flat.odb
} elseif {[info exists ::env(FIX)] && $::env(FIX) ne ""} {
    set stage_input 5_fix.odb
} elseif {[info exists ::env(DRIVE)] && $::env(DRIVE) ne ""} {
    set stage_input 5_drive.odb
} elseif {[info exists ::env(ECO)] && $::env(ECO) ne ""} {
    set stage_input 5_eco.odb
} else {
    set stage_input 5_route.odb
}
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/clock_pins.tcl

# each threshold flavour needs fillers of its own implant
set fill_cells {}
foreach vt $place_vts {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_[dict get $vt_tag $vt]
    }
}
filler_placement $fill_cells
global_connect
check_supplies

# the router's patches do not survive extraction, so the layout is written first
set physical_only [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb

# one rc set for every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach name $repair_corners {
    read_spef -corner $name $build_dir/6_final.spef
}
set_propagated_clock [all_clocks]

report_clock_tree 6_final_clock_tree
stage_report 6_final 1
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_final_hold_paths.rpt

