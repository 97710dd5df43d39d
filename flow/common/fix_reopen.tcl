# the nets on which the drive repair's router left violations lose their wires on the repaired
# database, and get new global routes with the layers of the violations closed in a window
# around each marker (fix_window, um), so that the router does not return to the same spot; every
# other net keeps its global routes
source flow/common/eco_setup.tcl
set fix_window 1.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(FIX_DRC)
if {![file exists $report]} {
    error "no routing violation report $report"
}
set names {}
set windows {}
set text [exec cat $report]
foreach {match name x0 y0 x1 y1 layer} [regexp -all -inline \
        {net:(\S+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {$name ni $names} {
        lappend names $name
    }
    lappend windows [list $layer [expr {$x0 - $fix_window}] [expr {$y0 - $fix_window}] [expr {$x1 + $fix_window}] [expr {$y1 + $fix_window}]]
}
set markers [llength [regexp -all -inline -line {^violation type} $text]]
if {$markers != [llength $windows]} {
    error "$report holds $markers violations, and [llength $windows] of them were read with a net and a place"
}
puts "fix: [llength $names] nets with routing violations in [file tail $report]: [join $names {, }]"

set guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $list
}
foreach window [lsort -unique $windows] {
    lassign $window layer x0 y0 x1 y1
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    puts [format "fix: %s closed to global routing over %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
}
global_route -start_incremental
set opened {}
foreach name $names {
    set found [get_nets -quiet $name]
    if {[llength $found] != 1} {
        error "$report names net $name, which the database does not have"
    }
    set net [sta::sta_to_db_net $found]
    lappend opened [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $opened || ![dict exists $guides $name]} continue
    $net clearGuides
    foreach guide [dict get $guides $name] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested connected
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $created setIsConnectedToTerm $connected
    }
    incr restored
}
puts "fix: [llength $names] nets without their wires and with new global routes, guides restored on $restored other nets"
write_db $build_dir/$::env(ECO_PLACED)
