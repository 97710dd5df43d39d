# the partitions cut the notches off from each other on every layer that the top's cells use,
# and a net with pins in two notches can cross a partition only on its M6 bands. the first
# pass put the local port's shared logic in both southern notches, and 270 such nets overflowed
# the bands of the south partition. every cell that ties two notches together moves into the
# centre here, so that each notch reaches the others only through its channel.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# the centre between the partitions' inner edges
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $middle) > abs($y - $middle)} {
        if {$x < $middle} {set centre_x0 [$box xMax]} else {set centre_x1 [$box xMin]}
    } else {
        if {$y < $middle} {set centre_y0 [$box yMax]} else {set centre_y1 [$box yMin]}
    }
}
set inset [expr {2 * [$block getDbUnitsPerMicron]}]

proc notch_of {x y} {
    global centre_x0 centre_x1 centre_y0 centre_y1 middle
    if {$x >= $centre_x0 && $x <= $centre_x1 && $y >= $centre_y0 && $y <= $centre_y1} {
        return {}
    }
    return [expr {$y < $middle ? "s" : "n"}][expr {$x < $middle ? "w" : "e"}]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells held by a port, a macro or a tie stay where they are
proc anchored {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TIE* [$master getName]] || [$inst isFixed]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock] && [[[$other getInst] getMaster] getName] ni $::partition_masters} {
                return 1
            }
        }
    }
    return 0
}

set moved 0
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [dict create]
    set homes {}
    foreach bterm [$net getBTerms] {
        set notch [notch_of {*}[box_centre [$bterm getBBox]]]
        if {$notch ne {}} {
            lappend homes $notch
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $partition_masters} continue
        set notch [notch_of {*}[box_centre [$inst getBBox]]]
        if {$notch eq {}} continue
        dict lappend pins $notch $inst
        if {[anchored $inst]} {
            lappend homes $notch
        }
    }
    if {[dict size $pins] < 2} continue
    if {[info exists notch_pairs] && [lsort [dict keys $pins]] ni $notch_pairs} continue

    # the net keeps the notch that holds its anchors, or else the one with most of its cells
    set homes [lsort -unique $homes]
    if {[llength $homes] > 1} {
        incr split
        puts "net [$net getName] has anchors in notches $homes"
        continue
    }
    if {![llength $homes]} {
        set homes [lindex [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $pins] 0]
    }
    dict for {notch insts} $pins {
        if {$notch eq $homes} continue
        foreach inst $insts {
            if {[anchored $inst]} continue
            # to the point of the centre nearest the cell's other pins
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set other_net [$iterm getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                foreach other [$other_net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [box_centre [[$other getInst] getBBox]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            lassign [box_centre [$inst getBBox]] x y
            if {$count} {
                set x [expr {$sum_x / $count}]
                set y [expr {$sum_y / $count}]
            }
            set x [expr {min(max($x, $centre_x0 + $inset), $centre_x1 - $inset)}]
            set y [expr {min(max($y, $centre_y0 + $inset), $centre_y1 - $inset)}]
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "cells moved from the notches into the centre: $moved, nets with anchors in two notches: $split"
