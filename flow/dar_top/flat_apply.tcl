# the session of the top's flat repair (flow/dar_top/flat.tcl): the change list written by
# scripts/flat_eco.sh from the flat timing of both levels (FLAT_LIST) is applied to the slew
# repair's routes. each line sizes one of the top's cells or puts one buffer ahead of named loads;
# a line whose cell no longer has the size it names, or whose loads are not on the named net, stops
# the stage, since the list was chosen on other routes. the changed cells are legalised with every
# other cell locked, and the nets on their pins lose their wires
source flow/common/eco_setup.tcl

set stage $::env(ECO_STAGE)
set spef $build_dir/${stage}_input.spef
exec env EXTRACT_INPUT=$stage_input EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
    flow/common/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
foreach name $repair_corners {
    read_spef -corner $name $spef
}
stage_report ${stage}_before 1
file delete $spef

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
global_route -start_incremental

# names as the netlist writes them, found through the timer, which reads them as the netlist does
proc db_iterm {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "flat: no pin $name"
    }
    return [sta::sta_to_db_pin $pin]
}

set sized 0
set buffered 0
set list [open $::env(FLAT_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        size {
            lassign $fields - name from to
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} {
                error "flat: no instance $name"
            }
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] getName] ne $from} {
                error "flat: $name is [[$inst getMaster] getName], the list names $from"
            }
            replace_cell [get_cells $name] $to
            incr sized
        }
        buffer {
            lassign $fields - name cell driver net_name
            set loads [lrange $fields 5 end]
            set net [[db_iterm [lindex $loads 0]] getNet]
            if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $net_name} {
                error "flat: [lindex $loads 0] is not on $net_name"
            }
            set xs {}
            set ys {}
            foreach pin $loads {
                set iterm [db_iterm $pin]
                if {[$iterm getNet] ne $net} {
                    error "flat: $pin is not on $net_name"
                }
                lassign [$iterm getAvgXY] ok x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([$block getDbUnitsPerMicron])}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([$block getDbUnitsPerMicron])}]
            set created [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins [lindex $loads 0]]] \
                -load_pins [get_pins $loads] -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            # insert_buffer adds a number to the instance and net names it is given, and a later line of
            # the list names them as the list's generator does, so they take those names
            set buffer [sta::sta_to_db_inst $created]
            if {![$buffer rename $name]} {
                error "flat: the new buffer [$buffer getName] cannot be named $name"
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] rename ${name}_net]} {
                    error "flat: the net of the new buffer $name cannot be named ${name}_net"
                }
            }
            incr buffered
        }
        default {
            error "flat: unknown line $line"
        }
    }
}
close $list
puts "flat: $sized cells sized, $buffered buffers inserted"

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $changed]} {
    set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
}
detailed_placement -max_displacement $place_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {$x == $now_x && $y == $now_y && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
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
puts "flat: [llength $changed] cells resized or added, [dict size $touched] nets to route again, $removed wires removed"
stage_report ${stage}_changed 0
file delete $build_dir/reports/${stage}_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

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
puts "flat: guides restored on $restored untouched nets"

write_db $build_dir/$::env(ECO_PLACED)
