source flow/common/settings.tcl
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "4_gpl.odb"}]
set failures 0

proc verdict {check ok detail} {
    global failures
    if {$ok} {
        puts "PASS $check: $detail"
    } else {
        puts "FAIL $check: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# utilization of cells and macros at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - 100 * $utilization_target) <= 2.0}] \
    [format "%.1f%% at the floorplan, target %.0f%%" $utilization [expr {100 * $utilization_target}]]

read_db $build_dir/$stage_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization and slvt share at this stage, fill aside
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "utilization: %.1f%% at %s (cells, taps and macros over the core)" \
    [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] $stage_db]
set slvt_limit 0.35
verdict slvt [expr {$slvt <= $slvt_limit * $cells}] \
    [format "%d of %d cells SLVT (%.1f%%) at %s, limit %.0f%%" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}] \
        $stage_db [expr {100 * $slvt_limit}]]

# macros in a legal orientation, inside the core, apart
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    verdict orientation [expr {[$inst getOrient] in {R0 R180 MX MY}}] "$name [$inst getOrient]"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict core $inside "$name at ([microns [$box xMin]], [microns [$box yMin]])"
    verdict fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
    foreach {other other_box} $boxes {
        set apart [expr {[$box xMin] >= [$other_box xMax] || [$box xMax] <= [$other_box xMin] || [$box yMin] >= [$other_box yMax] || [$box yMax] <= [$other_box yMin]}]
        if {!$apart} {
            verdict overlap 0 "$name and $other"
        }
    }
    lappend boxes $name $box
}
set macro_total [expr {[llength $boxes] / 2}]
verdict macros [expr {$macro_total == 2 * [llength $macro_masters]}] "$macro_total macros"

# pins on their edges
if {$link_edge eq "north"} {
    set sides [dict create outer north inner south side east]
} else {
    set sides [dict create outer east inner west side south]
}
set groups [dict create outer {lnk_*} inner {sw_* cfg_* sts_* clk rst_n} side {test_mode scan_*}]
set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected [dict get $sides $group]
            }
        }
    }
    set box [$bterm getBBox]
    set edge none
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        }
    }
    if {$edge ne $expected} {
        lappend misplaced "$name on $edge, not $expected"
    } else {
        incr placed_pins
    }
}
verdict edge [expr {![llength $misplaced]}] "$placed_pins pins on their edges[expr {[llength $misplaced] ? ", [lrange $misplaced 0 4]" : ""}]"

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
verdict layer [expr {![llength $high] && [$block getMaxRoutingLayer] <= $top_level}] \
    "signals up to routing level [$block getMaxRoutingLayer], limit $top_level[expr {[llength $high] ? ", above it: [lrange $high 0 4]" : ""}]"

# reserve bands on M6, across the partition, free of straps
set m6 [$tech findLayer M6]
set reserved 0
set partial {}
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        lappend partial [microns [$box yMin]]
        continue
    }
    incr reserved [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    lappend bands $box
}
set share [expr {double($reserved) / [$core dy]}]
set crossing {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $m6} continue
            foreach band $bands {
                if {[$wire yMin] < [$band yMax] && [$wire yMax] > [$band yMin]} {
                    lappend crossing [microns [$wire yMin]]
                }
            }
        }
    }
}
verdict reserve [expr {$share >= 0.32 && $share <= 0.40 && ![llength $partial] && ![llength $crossing]}] \
    [format "%d bands, %.1f%% of M6 across the core%s%s" [llength $bands] [expr {100 * $share}] \
        [expr {[llength $partial] ? ", partial bands at $partial" : ""}] \
        [expr {[llength $crossing] ? ", straps in a band at [lrange $crossing 0 4]" : ""}]]

# scan flops
# nets that carry scan_en from its port, through the buffers of its tree
proc scan_enable_nets {block} {
    set bterm [$block findBTerm scan_en]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
            }
        }
    }
    return $nets
}
set enable_nets [scan_enable_nets $block]
set plain {}
set loose {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^SDF} $master]} {
        incr scan
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || $enable ni $enable_nets} {
            lappend loose [$inst getName]
        }
    }
}
verdict scan [expr {$scan > 0 && ![llength $plain] && ![llength $loose]}] \
    "$scan scan flops, [llength $plain] without scan[expr {[llength $plain] ? " ([lrange $plain 0 4])" : ""}], [llength $loose] without scan_en"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
