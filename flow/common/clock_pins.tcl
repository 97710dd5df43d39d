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
