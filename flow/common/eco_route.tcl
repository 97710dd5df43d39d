# a routing session of the last repair on the routes (flow/common/eco.tcl), which runs it from the
# repaired database, with the touched nets' wires removed, and reads its log
source flow/common/eco_setup.tcl

set block [ord::get_db_block]
set touched $::env(ECO_TOUCHED)
set reopened 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr reopened
    }
}
puts "eco route: $reopened nets without wires, of which the repair touched $touched"

# with nothing changed the routes stand as they are
if {$reopened} {
    set drc_report $build_dir/reports/5_eco_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $eco_iterations -verbose 1
    set violations [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]] : 0}]
    puts "routing violations: $violations"
}
if {![design_is_routed -verbose]} {
    if {!$route_allow_open} {
        write_db $build_dir/5_eco_unrouted.odb
        error "nets are left unrouted after the eco"
    }
    puts "nets are left unrouted, and the level allows it"
}
global_connect
check_supplies

write_db $build_dir/5_eco.odb

# the report reads the parasitics of the new routes, extracted in a session of its own
set spef $build_dir/5_eco.spef
exec env EXTRACT_INPUT=5_eco.odb EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
    flow/common/extract.tcl > $build_dir/logs/5_eco_extract_routed.log 2>@1
foreach name $repair_corners {
    read_spef -corner $name $spef
}
stage_report 5_eco 1
file delete $spef
