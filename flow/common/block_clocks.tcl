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
