# clock pins of the named macros, taken off their nets
proc detach_clock_pins {block masters} {
    set detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} continue
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# the port buffers of forwarded clocks, taken off the tree's root so that their edge
# can follow the registers' instead of leading them by the whole insertion delay
proc detach_clock_outputs {block ports} {
    set detached {}
    foreach name $ports {
        set net [[$block findBTerm $name] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "$name has no port buffer"
        }
        set input [[$driver getInst] findITerm A]
        lappend detached [list $input [[$input getNet] getName]]
        $input disconnect
    }
    return $detached
}

# buffers and inverters of a built tree, and the ones clock gates drive
proc tree_nets {block root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
                    lappend nets [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

# each detached pin joins the leaf net, which drives registers and no buffer, whose driver is nearest
proc attach_clock_pins {block detached} {
    set leaves [dict create]
    foreach entry $detached {
        lassign $entry iterm root_name
        if {![dict exists $leaves $root_name]} {
            set found {}
            foreach net [tree_nets $block [$block findNet $root_name]] {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set registers 0
                set buffers 0
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    set master [[$sink getInst] getMaster]
                    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                        incr buffers
                    } elseif {[[$sink getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
                        incr registers
                    }
                }
                if {$registers > 0 && $buffers == 0} {
                    lassign [$driver getAvgXY] ok x y
                    lappend found [list $net $x $y]
                }
            }
            if {![llength $found]} {
                error "no register leaf under $root_name"
            }
            dict set leaves $root_name $found
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $root_name] {
            lassign $leaf net x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "clock pin %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
}

# arrival of each clock at register and macro clock pins
proc report_clock_tree {name} {
    global build_dir
    set file [open $build_dir/reports/$name.rpt w]
    puts $file [format "%-10s %-8s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps spread_ps]
    set blocks $::macro_masters
    if {[info exists ::partition_masters]} {
        lappend blocks {*}$::partition_masters
    }
    foreach clock [all_clocks] {
        set groups [dict create registers {} macros {}]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e9} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set kind [expr {$master in $blocks ? "macros" : "registers"}]
            dict lappend groups $kind $arrival
        }
        dict for {kind values} $groups {
            if {![llength $values]} continue
            set total 0.0
            foreach value $values {
                set total [expr {$total + $value}]
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $file [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $kind [llength $values] \
                $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
        }
    }
    close $file
    puts [exec cat $build_dir/reports/$name.rpt]
}

# the clock pin of each hardened block joins the tree net from which the block's own
# insertion delay brings its registers closest to the mean arrival at the level's registers
proc attach_block_clock_pins {block detached insertion} {
    set mean ""
    foreach entry $detached {
        lassign $entry iterm root_name
        set root [$block findNet $root_name]
        if {$mean eq ""} {
            set nets [tree_nets $block $root]
            set registers {}
            foreach net $nets {
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    if {[$sink isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                        lappend registers {*}[tree_sinks $block [[$inst findITerm GCLK] getNet]]
                    }
                }
            }
            lappend registers {*}[tree_sinks $block $root]
            set mean [mean_arrival $registers]
        }
        set master [[[$iterm getInst] getMaster] getName]
        lassign [tree_net_near $nets $iterm [expr {$mean - [dict get $insertion $master]}]] net arrival
        $iterm connect $net
        puts [format "clock pin %s/%s on %s: driver at %.1f ps, published insertion %.1f ps, registers' mean %.1f ps" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival \
            [dict get $insertion $master] $mean]
    }
}

# max_clock_tree_path of a block's clock pin, from its slow view
proc published_insertion {master} {
    set lib [lsearch -inline [dict get $::extra_libs SS] */${master}_ss.lib]
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "no max_clock_tree_path in $lib"
    }
    return $value
}

# clock pins of registers under a net, through buffers and inverters
proc tree_sinks {block net} {
    set sinks {}
    foreach tree_net [tree_nets $block $net] {
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} continue
            lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e9} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# tree net whose driver's arrival is nearest the target, and nearest the pin among equals
proc tree_net_near {nets iterm target} {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e9} continue
        lassign [$driver getAvgXY] ok x y
        set cost [list [expr {round(abs($arrival - $target) / 10.0)}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best [list $net $arrival]
            set best_cost $cost
        }
    }
    return $best
}

# without the tool's balancing, the registers that no gate drives lead the gated ones by the
# gates' branches, so their tree is delayed at its root by a chain of buffers
proc delay_register_tree {block root_name} {
    global clock_delay_buffer
    set root [$block findNet $root_name]
    set gated {}
    foreach net [tree_nets $block $root] {
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$sink isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                lappend gated {*}[tree_sinks $block [[$inst findITerm GCLK] getNet]]
            }
        }
    }
    set target [mean_arrival $gated]

    # the buffer on the root net that leads to the most ungated registers heads their tree
    set head ""
    set most 0
    foreach sink [$root getITerms] {
        if {![$sink isInputSignal] || ![regexp {^BUF} [[[$sink getInst] getMaster] getName]]} continue
        set count [llength [tree_sinks $block [[[$sink getInst] findITerm Y] getNet]]]
        if {$count > $most} {
            set head $sink
            set most $count
        }
    }
    set head_pin [get_pins [[$head getInst] getName]/A]
    set ungated [tree_sinks $block [[[$head getInst] findITerm Y] getNet]]
    lassign [$head getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < 40} {incr index} {
        set gap [expr {$target - [mean_arrival $ungated]}]
        if {$gap < 10} break
        set name clock_delay_$index
        insert_buffer -buffer_cell $clock_delay_buffer -net [[$head getNet] getName] -load_pins $head_pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
        estimate_parasitics -placement
    }
    puts [format "register tree delayed by %d buffers, %.1f ps left to the gated registers' mean of %.1f ps" \
        $index $gap $target]
}
