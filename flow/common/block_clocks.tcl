# the clock pin of each hardened block joins the tree net from which the block's own
# insertion delay brings its registers closest to the mean arrival that the port budgets
# count from (mean_clock_arrival, midway between early and late, at SS). the wire to the
# pin and its load move the arrival by tens of picoseconds, so the nearest candidates are
# tried in turn and the pin is measured on each.
proc attach_block_clock_pins {block detached insertion} {
    set clock [lindex [all_clocks] 0]
    set mean [mean_clock_arrival [get_name $clock] SS]
    set nets {}
    foreach entry $detached {
        lassign $entry iterm root_name
        if {![llength $nets]} {
            set nets [tree_nets $block [$block findNet $root_name]]
        }
        set master [[[$iterm getInst] getMaster] getName]
        set target [expr {$mean - [dict get $insertion $master]}]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set best {}
        foreach candidate [tree_nets_near $nets $iterm $target 4] {
            lassign $candidate net driver_arrival
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            estimate_parasitics -placement
            set arrival [midway_arrival $pin]
            set error [expr {abs($arrival - $target)}]
            if {![llength $best] || $error < [lindex $best 0]} {
                set best [list $error $net $arrival]
            }
        }
        lassign $best error net arrival
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        puts [format "clock pin %s/%s on %s: pin at %.1f ps, published insertion %.1f ps, mean %.1f ps (SS)" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival \
            [dict get $insertion $master] $mean]
    }
}

# the late arrival carries the SDC's 5% late derate, and the early one its 5% early derate
proc midway_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late > 1e9} {
        return ""
    }
    return [expr {$late / 1.05}]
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

# tree nets whose drivers' arrival is nearest the target, nearest the pin among equals
proc tree_nets_near {nets iterm target count} {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set ranked {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [midway_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$arrival eq "" || $arrival > 1e9} continue
        lassign [$driver getAvgXY] ok x y
        lappend ranked [list [expr {round(abs($arrival - $target) / 10.0)}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $arrival]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set ranked [lsort -integer -index 0 $ranked]
    return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lrange $entry 2 3}]
}

# pins of a block whose nets end at a top port: the block's inputs and the ports it drives
proc abutted_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getBTerms]]} continue
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
            foreach bterm [$net getBTerms] {
                lappend pins [get_ports [$bterm getName]]
            }
        }
    }
    return $pins
}

proc worst_pin_slacks {pins} {
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

# the abutted ports of a block can take no hold buffer at the top, and the top's clock reaches
# the block's pin and its own registers on paths that share little, so the SS target above left
# the south partition's inputs 92 ps short of hold at FF on the tree of run "mouth blockage". once
# the tree is balanced, each block's pin moves to the nearby tree net that gives its abutted ports the most
# hold slack over the corners loaded, keeping their setup no worse than zero
proc settle_block_clock_pins {block detached insertion} {
    set clock [lindex [all_clocks] 0]
    set mean [mean_clock_arrival [get_name $clock] SS]
    set nets {}
    foreach entry $detached {
        lassign $entry iterm root_name
        if {![llength $nets]} {
            set nets [tree_nets $block [$block findNet $root_name]]
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set target [expr {$mean - [dict get $insertion $master]}]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set ports [abutted_pins $inst]
        lassign [$iterm getAvgXY] ok pin_x pin_y

        # the nearest net in each 20 ps band from 120 ps before the target to 40 ps after it
        set bands [dict create]
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set arrival [midway_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
            if {$arrival eq ""} continue
            set band [expr {int(floor(($arrival - $target) / 20.0))}]
            if {$band < -6 || $band > 1} continue
            lassign [$driver getAvgXY] ok x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {![dict exists $bands $band] || $distance < [lindex [dict get $bands $band] 1]} {
                dict set bands $band [list $net $distance]
            }
        }
        set candidates [list [$iterm getNet]]
        dict for {band entry} $bands {
            if {[lindex $entry 0] ni $candidates} {
                lappend candidates [lindex $entry 0]
            }
        }

        # some of the ports' setup misses do not depend on the block's clock (a top register's
        # path through the block), so setup only bars a net that makes it worse
        set best {}
        set setup_floor {}
        foreach net $candidates {
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            lassign [worst_pin_slacks $ports] setup hold
            set arrival [midway_arrival $pin]
            if {$setup_floor eq ""} {
                set setup_floor [expr {min($setup, 0.0) - 0.5}]
            }
            puts [format "  %s on %s: pin at %.1f ps (SS), abutted ports setup %.1f ps, hold %.1f ps" \
                [$inst getName] [$net getName] $arrival $setup $hold]
            if {$setup < $setup_floor} continue
            if {![llength $best] || $hold > [lindex $best 3]} {
                set best [list $net $arrival $setup $hold]
            }
        }
        lassign $best net arrival setup hold
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        puts [format "clock pin %s/%s settled on %s: pin at %.1f ps, target %.1f ps (SS), abutted ports setup %.1f ps, hold %.1f ps" \
            [$inst getName] [[$iterm getMTerm] getName] [$net getName] $arrival $target $setup $hold]
    }
}

# the parties clock their port registers from a forwarded clock and count their budgets from its
# port, so each port buffer moves to the tree net from which its output sees the edge nearest the
# registers' mean arrival (midway between early and late, at SS). the nearest candidates are tried
# in turn, since the wire to the buffer and its load move the arrival
proc align_clock_outputs {block detached} {
    set clock [lindex [all_clocks] 0]
    set mean [mean_clock_arrival [get_name $clock] SS]
    foreach entry $detached {
        lassign $entry iterm root_name
        set nets [tree_nets $block [$block findNet $root_name]]
        set inst [$iterm getInst]
        set output [get_pins [$inst getName]/Y]
        set before [midway_arrival $output]
        set source [[$iterm getNet] getFirstOutput]
        set delay [expr {$before - [midway_arrival [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]]}]
        set best [list [expr {abs($before - $mean)}] [$iterm getNet] $before]
        foreach candidate [tree_nets_near $nets $iterm [expr {$mean - $delay}] 8] {
            lassign $candidate net driver_arrival
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            set arrival [midway_arrival $output]
            if {abs($arrival - $mean) < [lindex $best 0]} {
                set best [list [expr {abs($arrival - $mean)}] $net $arrival]
            }
        }
        lassign $best error net arrival
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        puts [format "clock output buffer %s on %s: output at %.1f ps, %.1f ps before the move, registers' mean %.1f ps (SS)" \
            [$inst getName] [$net getName] $arrival $before $mean]
    }
}
