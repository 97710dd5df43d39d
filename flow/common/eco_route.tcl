# one round's routing session of the last repair, on the repaired database. nets on the pins listed
# in ECO_REOPEN, where an earlier session's router found no access point (DRT-1231), lose their
# wires first
source flow/common/eco_setup.tcl
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]

set reopen [open $::env(ECO_REOPEN)]
foreach pin [split [string trim [read $reopen]] \n] {
    if {$pin eq ""} continue
    # the router writes bus brackets escaped and the timer without, and the timer finds either
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
        error "no pin $pin"
    }
    set net [[sta::sta_to_db_pin $found] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco route: wires removed from [$net getName], which holds $pin"
    }
}
close $reopen

set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr open_nets
    }
}
puts "eco route: $open_nets nets without wires"

# with nothing changed the routes stand as they are
if {$open_nets} {
    set drc_report $build_dir/reports/${stage}_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $eco_iterations -verbose 1
    set violations [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]] : 0}]
    puts "routing violations: $violations"
}
if {![design_is_routed -verbose]} {
    if {!$route_allow_open} {
        error "nets are left unrouted after the eco"
    }
    puts "nets are left unrouted, and the level allows it"
}
global_connect
check_supplies

write_db $build_dir/$::env(ECO_OUTPUT)

# the report reads the parasitics of the new routes, extracted in a session of its own
set spef $build_dir/${stage}.spef
exec env EXTRACT_INPUT=$::env(ECO_OUTPUT) EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
    flow/common/extract.tcl > $build_dir/logs/${stage}_extract_routed.log 2>@1
foreach name $repair_corners {
    read_spef -corner $name $spef
}
stage_report $stage 1
file delete $spef
