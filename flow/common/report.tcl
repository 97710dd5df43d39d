proc stage_report {stage {placed 0} {timed 1}} {
    global build_dir corner
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # instances by kind
    set count [dict create cells 0 taps 0 fill 0 macros 0 flops 0 scan 0 slvt 0 clock_gates 0]
    set area [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } else {
            set kind cells
            if {[regexp {^(DFF|SDF)} $name]} {
                dict incr count flops
            }
            if {[string match SDF* $name]} {
                dict incr count scan
            }
            if {[string match ICG* $name]} {
                dict incr count clock_gates
            }
            if {[string match *_SL $name]} {
                dict incr count slvt
            }
        }
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + $size}]
    }

    set lines [list "stage $stage"]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area > 0} {
        lappend lines [format "  die_um         %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
        lappend lines [format "  core_um        %.3f x %.3f at (%.3f, %.3f)" \
            [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
            [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
    }
    lappend lines [format "  cells          %d (flops %d, scan %d, clock gates %d, slvt %d = %.1f%%)" \
        [dict get $count cells] [dict get $count flops] [dict get $count scan] [dict get $count clock_gates] \
        [dict get $count slvt] [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count cells])}]]
    lappend lines [format "  taps           %d" [dict get $count taps]]
    lappend lines [format "  fill           %d" [dict get $count fill]]
    lappend lines [format "  macros         %d" [dict get $count macros]]
    lappend lines [format "  area_um2       cells %.1f, taps %.1f, macros %.1f" \
        [dict get $area cells] [dict get $area taps] [dict get $area macros]]
    if {$core_area > 0} {
        set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
        lappend lines [format "  utilization    %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
    }
    if {!$timed} {
        lappend lines "  timing         not reported at this stage"
    } elseif {[info exists ::repair_corners]} {
        foreach name $::repair_corners {
            lappend lines [format "  setup_ps       wns %.1f, tns %.1f (%s)" \
                [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] $name]
            lappend lines [format "  hold_ps        wns %.1f, tns %.1f (%s)" \
                [worst_slack -min -corner $name] [total_negative_slack -min -corner $name] $name]
        }
    } else {
        lappend lines [format "  setup_ps       wns %s, tns %s (%s, func)" \
            [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] $corner]
    }
    set illegal 0
    if {$placed} {
        set illegal [catch {check_placement -verbose} message]
        lappend lines "  placement      [expr {$illegal ? $message : "legal"}]"
    }

    set file [open $build_dir/reports/$stage.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]

    if {$placed && $timed} {
        report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $build_dir/reports/${stage}_paths.rpt
        report_path_groups $build_dir/reports/${stage}_groups.rpt
    }
    if {$illegal} {
        error "placement is not legal"
    }
}

# inputs without an input delay are left out, because the asynchronous enable
# and the straps have only their set_max_delay bounds. an unconstrained endpoint
# passes only in a category that the level accepts.
proc check_constraints {} {
    global accepted_unconstrained
    tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set open {}
    set accepted [dict create]
    set heading ""
    foreach line [split $setup_log \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            set heading $line
            if {![string match "*unconstrained endpoint*" $line]} {
                lappend open $line
            }
        } elseif {[string match "*unconstrained endpoint*" $heading] && [string trim $line] ne ""} {
            set name [string trim $line]
            set category [unconstrained_category $name]
            if {$category in $accepted_unconstrained} {
                dict incr accepted $category
            } else {
                lappend open "unconstrained endpoint $name"
            }
        }
    }
    dict for {category count} $accepted {
        puts "check_setup: $count unconstrained endpoints accepted as $category"
    }
    if {[llength $open]} {
        error "check_setup is not clean, [llength $open] items such as [lrange $open 0 2]"
    }
}

proc unconstrained_category {name} {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
        return unknown
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return clock_output
            }
        }
    }

    # every start of a path to it has a set_max_delay
    set starts [get_fanin -to $object -startpoints_only]
    set bounded [expr {[llength $starts] > 0}]
    foreach start $starts {
        set path [find_timing_paths -from $start -to $object -path_delay max]
        if {[llength $path] != 1 || ![$path is_path_delay]} {
            set bounded 0
        }
    }
    if {$bounded} {
        return max_delay
    }

    # nothing reaches it but the scan_out pins of blocks
    set unstitched [expr {[llength $starts] > 0}]
    foreach start $starts {
        set pin [sta::sta_to_db_pin $start]
        if {$pin eq "NULL" || ![[[$pin getInst] getMaster] isBlock] || ![string match scan_out* [[$pin getMTerm] getName]]} {
            set unstitched 0
        }
    }
    if {$unstitched} {
        return unstitched_scan
    }
    return unknown
}

# every supply pin on its net
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
    }
}

# the worst setup paths, grouped by the registers or ports at their ends
proc path_stem {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z]+[0-9]*$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

proc report_path_groups {path {count 10}} {
    set groups [dict create]
    foreach found [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set key "[path_stem [get_property $found startpoint]] -> [path_stem [get_property $found endpoint]]"
        set slack [get_property $found slack]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] worst paths
            dict set groups $key [list [expr {min($worst, $slack)}] [incr paths]]
        } else {
            dict set groups $key [list $slack 1]
        }
    }
    set rows {}
    dict for {key value} $groups {
        lappend rows [list {*}$value $key]
    }
    set file [open $path w]
    puts $file [format "%10s %9s  %s" slack_ps endpoints "start -> end"]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slack paths key
        puts $file [format "%10.1f %9d  %s" $slack $paths $key]
    }
    close $file
}
