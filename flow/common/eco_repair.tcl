# one round of the last repair: the repair on the extracted routes, legalised, with the wires of
# the nets it changed taken off and their global routes made again
source flow/common/eco_setup.tcl

# parasitics of the routed layout, the same rc set for every corner, extracted in a session of its own
set stage $::env(ECO_STAGE)
set spef $build_dir/${stage}_input.spef
exec env EXTRACT_INPUT=$stage_input EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
    flow/common/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
foreach name $repair_corners {
    read_spef -corner $name $spef
}
stage_report ${stage}_before 1
file delete $spef

# a level may repair the paths from some input ports to a larger hold margin (eco_port_hold_margin,
# ps, on top of the common one): eco_port_hold_ports count from the register whose clock arrives
# nearest the mean (at_mean_arrival), eco_port_hold_pin_ports from a forwarded clock's port. the modes
# refer their budgets to different edges, so a port's path can hold less slack in a mode that this
# repair, which reads the level's func constraints, does not see. the margin moves the ports'
# earliest arrival in this session only, and no constraint file changes
if {$eco_port_hold_margin > 0 && [llength $eco_port_hold_ports]} {
    set refs [array names ::clock_arrival::chosen]
    if {[llength $refs] != 1} {
        error "the port hold margin needs the one reference register of the constraints, found [llength $refs]"
    }
    set clock [lindex [split [lindex $refs 0] ,] 0]
    set ports [get_ports -filter "direction == input" $eco_port_hold_ports]
    set_input_delay -clock $clock -reference_pin $::clock_arrival::chosen([lindex $refs 0]) \
        -min [expr {-$eco_port_hold_margin}] $ports
    puts "eco: [llength $ports] input ports repaired to $eco_port_hold_margin ps more hold margin, against $clock at [lindex [split [lindex $refs 0] ,] 1]"
}
if {$eco_port_hold_margin > 0 && [llength $eco_port_hold_pin_ports]} {
    # as the level's SDC does with several corners loaded, the edge is the clock's arrival at the
    # forwarded clock's port buffer
    set ports [get_ports -filter "direction == input" $eco_port_hold_pin_ports]
    set driver [get_pins -of_objects [get_nets $eco_port_hold_pin_port] -filter "direction == output"]
    set_input_delay -clock $eco_port_hold_pin_clock -reference_pin $driver -min [expr {-$eco_port_hold_margin}] $ports
    puts "eco: [llength $ports] input ports repaired to $eco_port_hold_margin ps more hold margin, against $eco_port_hold_pin_clock at $eco_port_hold_pin_port"
}

# every cell and every net's guides as they stand before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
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

# the repair adds and resizes cells, and the placer moves only those: every other cell is locked
global_route -start_incremental
repair_design
# trees that case analysis holds in mode func but that are live in another mode
if {$eco_test_nets} {
    foreach name $test_inputs {
        unset_case_analysis [get_ports $name]
    }
    repair_design
    foreach name $test_inputs {
        set_case_analysis 0 [get_ports $name]
    }
}
if {[catch {repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -max_buffer_percent $eco_buffer_percent {*}[expr {$eco_last_gasp ? {} : {-skip_last_gasp}}] -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "repair stopped at the bound of $eco_buffer_percent% buffers"
}

# a swap of threshold flavour keeps the cell's footprint and pins, so its nets keep their wires
proc flavour_swap {old master} {
    set old_master [[ord::get_db] findMaster $old]
    return [expr {[regsub {_[A-Z]+$} $old {}] eq [regsub {_[A-Z]+$} [$master getName] {}]
        && [$old_master getWidth] == [$master getWidth] && [$old_master getHeight] == [$master getHeight]}]
}

set changed {}
set swapped [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    set old [lindex [dict get $before $name] 0]
    if {$old ne [[$inst getMaster] getName]} {
        if {![flavour_swap $old [$inst getMaster]]} {
            lappend changed $inst
            continue
        }
        dict set swapped $name 1
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# new and resized cells keep a site from their neighbours, so that none closes a neighbour's pin
# access. it was tried against DRT-1231 on the fifth pass's top, where the router still found no
# access point on two flops' SE pins
if {[llength $changed]} {
    set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
}
detailed_placement -max_displacement $place_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires and are routed again, and no other net
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {$x == $now_x && $y == $now_y && ($master eq [[$inst getMaster] getName] || [dict exists $swapped $name])} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
# the repair takes the wires off the nets it changes, pin swaps included
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
}
# nets on the pins that a level names (eco_reroute_pins, by the cell's pin name) are routed again too
foreach inst [$block getInsts] {
    foreach name $eco_reroute_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set removed 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $swapped] swapped in flavour only, [dict size $touched] nets to route again, $removed wires removed"
file delete $build_dir/reports/${stage}_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

# in a new session the incremental global route routes every net again and writes new guides for
# all of them, which no longer cover the old wires, so untouched nets get their own guides back
set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $guides $name]} continue
    $net clearGuides
    foreach guide [dict get $guides $name] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested connected
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $created setIsConnectedToTerm $connected
    }
    incr restored
}
puts "eco: guides restored on $restored untouched nets"

write_db $build_dir/$::env(ECO_PLACED)
