# the tree builder clusters the sinks of a net only above 200 of them, so each gated net (about
# 130 registers) ends in leaves of up to 16 registers that span the queue, driven from beside the
# gate, and the sram clock pins (25 fF each) load a leaf of registers. every leaf is therefore cut
# into groups, and each group gets a copy of the leaf's driver at its centre, fed from the same net.

set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {$clock_cluster_diameter * $dbu}]

proc leaf_loads {net} {
    set loads [dict create registers {} macros {} dummies {} gates {} buffers {}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict lappend loads macros $iterm
        } elseif {[string match ICG* $master]} {
            dict lappend loads gates $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            # the tree builder's dummy loads have no output net
            set kind dummies
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set kind buffers
                }
            }
            dict lappend loads $kind $iterm
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict lappend loads registers $iterm
        }
    }
    return $loads
}

proc pin_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc within_reach {iterms reach} {
    lassign [pin_box $iterms] x0 y0 x1 y1
    return [expr {hypot($x1 - $x0, $y1 - $y0) <= $reach}]
}

# halves a group at its median across the longer side until every part fits
proc split_group {iterms size reach} {
    if {[llength $iterms] <= $size && [within_reach $iterms $reach]} {
        return [list $iterms]
    }
    lassign [pin_box $iterms] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        list $iterm $x $y
    }]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [split_group $low $size $reach] [split_group $high $size $reach]]
}

proc place_at_centre {inst iterms} {
    lassign [pin_box $iterms] x0 y0 x1 y1
    set master [$inst getMaster]
    $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
    $inst setPlacementStatus PLACED
}

# the tree's root: the net of the clock port clk where the level has one (a partition), or else
# the net found upwards from a clock gate's clock pin through the tree's buffers and gates, up to
# the first other driver (the top's clock mux)
proc leaf_root {block} {
    set port [$block findBTerm clk]
    if {$port ne "NULL"} {
        return [$port getNet]
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} break
    }
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set driver [$driver getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return $net
        }
    }
}

# tree nets under the root and under every clock gate
set roots [list [leaf_root $block]]
puts "clock leaves: root [[lindex $roots 0] getName]"
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set tree {}
foreach root $roots {
    lappend tree {*}[tree_nets $block $root]
}

# sram clock pins on a net that also clocks the gates move to the nearest leaf of ungated registers
set register_leaves {}
foreach net [tree_nets $block [lindex $roots 0]] {
    set loads [leaf_loads $net]
    if {[llength [dict get $loads registers]] && ![llength [dict get $loads gates]] && ![llength [dict get $loads buffers]]} {
        lappend register_leaves $net
    }
}
foreach net $tree {
    set loads [leaf_loads $net]
    if {![llength [dict get $loads gates]] || ![llength [dict get $loads macros]]} continue
    foreach iterm [dict get $loads macros] {
        lassign [$iterm getAvgXY] ok x y
        set best ""
        foreach leaf $register_leaves {
            lassign [[$leaf getFirstOutput] getAvgXY] ok leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $best
        puts "clock leaves: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$best getName]"
    }
}

# every leaf cut into groups, each with its own driver at its centre
set copies 0
set moved 0
foreach net $tree {
    set loads [leaf_loads $net]
    set registers [dict get $loads registers]
    set macros [dict get $loads macros]
    if {[llength [dict get $loads gates]] || ![llength $registers]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]

    set groups [split_group $registers $clock_cluster_size $leaf_reach]
    set sram_groups [dict create]
    foreach iterm $macros {
        dict lappend sram_groups [[$iterm getInst] getName] $iterm
    }
    lappend groups {*}[dict values $sram_groups]

    if {![llength [dict get $loads buffers]]} {
        if {[llength $groups] == 1 && [within_reach [concat [lindex $groups 0] [list $driver]] $leaf_reach]} continue
        place_at_centre $buffer [lindex $groups 0]
        foreach iterm [dict get $loads dummies] {
            place_at_centre [$iterm getInst] [lindex $groups 0]
        }
        set groups [lrange $groups 1 end]
        incr moved
    } else {
        # a net that also feeds the next level keeps its driver, and only the groups
        # out of its reach leave it
        set far {}
        foreach group $groups {
            if {![within_reach [concat $group [list $driver]] $leaf_reach]} {
                lappend far $group
            }
        }
        if {![llength $far]} continue
        set groups $far
    }

    foreach group $groups {
        set name clkleaf_$copies
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block clknet_$name]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_at_centre $copy $group
        incr copies
    }
    puts [format "clock leaves: %s, %d registers and %d sram pins, %d groups moved to copies" \
        [$net getName] [llength $registers] [llength $macros] [llength $groups]]
}
puts "clock leaves: $moved leaf drivers placed at their groups, $copies copies added"
