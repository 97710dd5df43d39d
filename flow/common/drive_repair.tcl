# the session of the drive repair (flow/common/drive.tcl): on the extracted routes of the last
# repair, drivers are sized up within their cell family where their routed wire leaves
#   - a pin over Liberty's or the SDC's slew or capacitance limit, at either corner, or
#   - an input pin of a hardened block (a partition) slower than the level's bound
#     (drive_block_input_slew, ps, at the slow corner)
# each driver takes the smallest size of its own threshold flavour that meets its bound, and no
# size that would cost hold or setup slack through its pins below the level's margins. a driver
# whose largest size still leaves pins over the slew limit has its loads split onto new buffers.
# the cells it changes or adds are legalised with every other cell locked, and the nets on their
# pins lose their wires
source flow/common/eco_setup.tcl
source flow/common/drive_settings.tcl

set stage $::env(ECO_STAGE)
set spef $build_dir/${stage}_input.spef
exec env EXTRACT_INPUT=$stage_input EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
    flow/common/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
foreach name $repair_corners {
    read_spef -corner $name $spef
}
stage_report ${stage}_before 1
file delete $spef

# the input ports that the last repair held to more hold margin keep it here (flow/common/eco_repair.tcl)
if {$eco_port_hold_margin > 0} {
    set refs [array names ::clock_arrival::chosen]
    if {[llength $refs] != 1} {
        error "the port hold margin needs the one reference register of the constraints, found [llength $refs]"
    }
    set clock [lindex [split [lindex $refs 0] ,] 0]
    set ports [get_ports -filter "direction == input" $eco_port_hold_ports]
    set_input_delay -clock $clock -reference_pin $::clock_arrival::chosen([lindex $refs 0]) \
        -min [expr {-$eco_port_hold_margin}] $ports
    puts "drive: [llength $ports] input ports held to $eco_port_hold_margin ps more hold margin"
}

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

# worst slew at a pin over the corners and both edges, ps
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# worst setup and hold slack through a pin, ps (a pin on no timed path gives a large value)
proc pin_slack {pin} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    return [list [expr {$setup eq "" ? 1e6 : min($setup, 1e6)}] [expr {$hold eq "" ? 1e6 : min($hold, 1e6)}]]
}

# pins over a slew or capacitance limit, from the checker's report
proc limit_violators {} {
    tee -variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# the standard cell output that drives a pin's net, or nothing for a port, a macro or a block
proc cell_driver {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    return [expr {[[$inst getMaster] isBlock] ? "" : $drivers}]
}

proc dont_use_cell {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the larger cells of a driver's family (its name without the drive strength) and flavour, with the
# same pins, smallest first
proc larger_sizes {inst} {
    set cell [get_property $inst ref_name]
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+f?)_(\S+)$} $cell -> family strength suffix]} {
        return {}
    }
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set area [get_property $lib_cell area]
    set ports [lsort [lmap port [get_lib_pins -of_objects $lib_cell] {get_name $port}]]
    set sizes {}
    foreach other [get_lib_cells */${family}x*_$suffix] {
        set name [get_name $other]
        if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+f?)_(\S+)$} $name -> other_family] || $other_family ne $family} continue
        if {[dont_use_cell $name] || [lsort [lmap port [get_lib_pins -of_objects $other] {get_name $port}]] ne $ports} continue
        set size [get_property $other area]
        if {$size > $area} {
            lappend sizes [list $name $size]
        }
    }
    return [lmap entry [lsort -unique -real -index 1 $sizes] {lindex $entry 0}]
}

# target pins by driver, each with its bound in ps: pins over a limit are brought under the
# level's slew bound (drive_limit_slew, below Liberty's limit), block inputs under their own
set targets [dict create]
set over_limit [limit_violators]
foreach pin $over_limit {
    set driver [cell_driver $pin]
    if {$driver eq ""} {
        puts "drive: $pin is over its limit and has no standard cell driver"
        continue
    }
    dict lappend targets [get_full_name $driver] [list $pin $drive_limit_slew]
}
set block_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $drive_block_masters [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[pin_slew [get_pins $pin]] <= $drive_block_input_slew} continue
        set driver [cell_driver $pin]
        if {$driver eq ""} continue
        dict lappend targets [get_full_name $driver] [list $pin $drive_block_input_slew]
        incr block_inputs
    }
}
puts "drive: [llength $over_limit] pins over a limit, $block_inputs block inputs over $drive_block_input_slew ps, [dict size $targets] drivers"

# how far the worst target pin of a driver, or its own output, lies over its bound, ps
proc excess {driver targets} {
    set worst [expr {[pin_slew [get_pins $driver]] - $::drive_limit_slew}]
    foreach target $targets {
        lassign $target pin bound
        set worst [expr {max($worst, [pin_slew [get_pins $pin]] - $bound)}]
    }
    return $worst
}

# the worst setup and hold slack over both corners may not fall below the margins, or below
# what they were where they were less
proc worst_now {} {
    return [list [worst_slack -max] [worst_slack -min]]
}
lassign [worst_now] setup_start hold_start
set setup_floor [expr {min($setup_start, $eco_setup_margin)}]
set hold_floor [expr {min($hold_start, $eco_hold_margin)}]
puts [format "drive: setup %.1f ps and hold %.1f ps before, floors %.1f and %.1f ps" $setup_start $hold_start $setup_floor $hold_floor]

proc within_floors {} {
    lassign [worst_now] setup hold
    if {$setup < $::setup_floor} {
        return [format "setup %.1f ps" $setup]
    }
    if {$hold < $::hold_floor} {
        return [format "hold %.1f ps" $hold]
    }
    return ""
}


# how far the worst target pin of a driver, or its own output, lies over the slew limit's bound
proc limit_excess {driver targets} {
    set worst [expr {[pin_slew [get_pins $driver]] - $::drive_limit_slew}]
    foreach target $targets {
        set worst [expr {max($worst, [pin_slew [get_pins [lindex $target 0]]] - $::drive_limit_slew)}]
    }
    return $worst
}

# each driver in turn takes the smallest larger size of its family that meets its bounds within
# the slack floors. where none does, it takes the smallest that brings its pins under the slew
# limit's bound if they were over it, and else keeps its size; either way it is listed
set sized 0
set short {}
set splits {}
foreach driver [lsort [dict keys $targets]] {
    set pins [dict get $targets $driver]
    set inst [get_cells -of_objects [get_pins $driver]]
    set name [get_full_name $inst]
    set original [get_property $inst ref_name]
    set start [excess $driver $pins]
    set limit_start [limit_excess $driver $pins]
    set chosen ""
    set fallback ""
    set limit ""
    foreach size [larger_sizes $inst] {
        replace_cell $inst $size
        set limit [within_floors]
        if {$limit ne ""} break
        if {[excess $driver $pins] <= 0} {
            set chosen $size
            break
        }
        if {$fallback eq "" && $limit_start > 0 && [limit_excess $driver $pins] <= 0} {
            set fallback $size
        }
    }
    if {$chosen eq ""} {
        set chosen [expr {$fallback ne "" ? $fallback : $original}]
        replace_cell $inst $chosen
        if {$limit eq "" && [limit_excess $driver $pins] > 0} {
            lappend splits $driver
        } else {
            lappend short [format "%s %s%s, %.1f ps over its bound%s" $name $original \
                [expr {$chosen ne $original ? " to $chosen (under the slew limit's bound)" : ""}] [excess $driver $pins] \
                [expr {$limit ne "" ? ", a larger size would leave $limit" : ", with the largest size of its family"}]]
        }
    }
    if {$chosen ne $original} {
        incr sized
        puts [format "drive: sized %s from %s to %s, %.1f ps over its bound before, %.1f after" $name $original $chosen $start [excess $driver $pins]]
    }
}
puts "drive: $sized drivers sized up, [llength $short] left over their bound, [llength $splits] to split"

# the input pins on a driver's net
proc net_loads {driver} {
    return [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
}

# how far a driver's output or its worst load lies over the slew limit's bound, ps
proc load_excess {driver} {
    return [limit_excess $driver [lmap pin [net_loads $driver] {list $pin $::drive_limit_slew}]]
}

# the half of a driver's loads farther from it along the longer side of their box moves to a new
# buffer at the centre of that half; the buffer's output pin is returned
proc split_loads {driver cell} {
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found driver_x driver_y
    set places {}
    foreach pin [net_loads $driver] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend places [list $pin $x $y]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set own [expr {$width >= $height ? $driver_x : $driver_y}]
    set places [lsort -integer -index $index $places]
    set half [expr {[llength $places] / 2}]
    if {$own >= [lindex $places $half $index]} {
        set moved [lrange $places 0 [expr {$half - 1}]]
    } else {
        set moved [lrange $places $half end]
    }
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) * [llength $moved]}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $moved {lindex $place 1}]] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $moved {lindex $place 2}]] / $dbu}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap place $moved {lindex $place 0}] \
        -location [list $x $y] -buffer_name split_buffer -net_name split_net]
    set output [get_full_name [get_pins -of_objects $buffer -filter "direction == output"]]
    puts [format "drive: split %d of the %d loads of %s to %s (%s) at (%.1f, %.1f) um" \
        [llength $moved] [llength $places] $driver [get_full_name $buffer] $cell $x $y]
    return $output
}

# a driver whose largest size still leaves pins over the slew limit's bound has its loads split,
# and each net of the split that is still over is split again, up to drive_split_limit buffers.
# until they are routed, the driver's net keeps the wires of all its old loads and the buffer's
# net has none, so the slews here are rough and the check on the new routes judges them
set added 0
while {[llength $splits] && $added < $drive_split_limit} {
    set splits [lassign $splits driver]
    set count [llength [net_loads $driver]]
    if {$count < 2} {
        lappend short [format "%s, %.1f ps over the slew limit's bound with %d load" $driver [load_excess $driver] $count]
        continue
    }
    set cell [get_property [get_cells -of_objects [get_pins $driver]] ref_name]
    if {![get_property [lindex [get_lib_cells */$cell] 0] is_buffer]} {
        set cell $drive_split_buffer
    }
    set output [split_loads $driver $cell]
    incr added
    foreach pin [list $driver $output] {
        set over [load_excess $pin]
        puts [format "drive:   %s at %.1f ps against the bound with %d loads" $pin [expr {$over + $drive_limit_slew}] [llength [net_loads $pin]]]
        if {$over > 0} {
            lappend splits $pin
        }
    }
}
foreach driver $splits {
    lappend short [format "%s, %.1f ps over the slew limit's bound after %d split buffers" $driver [load_excess $driver] $added]
}
set limit [within_floors]
puts [format "drive: %d buffers added to split loads, setup %.1f ps and hold %.1f ps%s" $added {*}[worst_now] \
    [expr {$limit ne "" ? ", $limit below its floor" : ""}]]
foreach line $short {
    puts "drive: left over its bound: $line"
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/${stage}_sized_paths.rpt
# the hold repair may read the blocks' delay arcs with a smaller early derate
# (drive_block_early_derate, in place of the SDC's) and bring every path to the hold margin
if {$drive_block_early_derate ne ""} {
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $drive_block_masters [[$inst getMaster] getName]]} {
            lappend blocks [$inst getName]
        }
    }
    set_timing_derate -early -cell_delay $drive_block_early_derate [get_cells $blocks]
    puts [format "drive: %d blocks' delay arcs derated by %s early, hold %.1f ps" \
        [llength $blocks] $drive_block_early_derate [worst_slack -min]]
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent -verbose} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "drive: hold repair stopped at the bound of $eco_buffer_percent% buffers"
    }
    puts [format "drive: after the hold repair, setup %.1f ps and hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

set left [limit_violators]
puts "drive: [llength $left] pins over a slew or capacitance limit after sizing"
stage_report ${stage}_sized 0

# the resized cells are legalised with every other cell locked, and keep a site from their
# neighbours as in the last repair's rounds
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

# nets on the pins of resized or moved cells lose their wires, and no other net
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
puts "drive: [llength $changed] cells resized or added, [dict size $touched] nets to route again, $removed wires removed"
file delete $build_dir/reports/${stage}_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

# untouched nets get their own guides back (see flow/common/eco_repair.tcl)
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
puts "drive: guides restored on $restored untouched nets"

write_db $build_dir/$::env(ECO_PLACED)
