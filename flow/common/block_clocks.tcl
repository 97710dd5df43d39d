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
