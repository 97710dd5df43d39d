source flow/common/settings.tcl
set stage_input 4_dpl.odb
source flow/common/open.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# scan flops, none excluded and none with a set or reset
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK D SE SI QN}} {
            error "[$inst getName] is a [$master getName], whose pin [$mterm getName] has no place in a chain"
        }
    }
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            error "[$inst getName] is excluded from scan by $pattern, but is a scan flop"
        }
    }
    lappend flops $inst
}
if {$scan_chains < 1 || [llength $flops] < 2 * $scan_chains} {
    error "[llength $flops] scan flops for $scan_chains chains"
}

# scan ports of the level's own chains
set chains {}
for {set index $scan_first_chain} {$index < $scan_first_chain + $scan_chains} {incr index} {
    foreach side {in out} {
        set port [$block findBTerm "scan_${side}\[$index\]"]
        if {$port eq "NULL"} {
            error "no port scan_${side}\[$index\]"
        }
        dict set chains $index $side $port
    }
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the die edge nearest the scan ports, where every chain starts and ends
set x 0
set y 0
dict for {index ports} $chains {
    foreach port [dict values $ports] {
        lassign [centre $port] px py
        incr x $px
        incr y $py
    }
}
set x [expr {$x / (2 * $scan_chains)}]
set y [expr {$y / (2 * $scan_chains)}]
set distances [dict create \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
set port_edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

# depth away from the port edge, and position along it
proc edge_coordinates {point} {
    global port_edge die
    lassign $point x y
    switch $port_edge {
        east {return [list [expr {[$die xMax] - $x}] $y]}
        west {return [list [expr {$x - [$die xMin]}] $y]}
        north {return [list [expr {[$die yMax] - $y}] $x]}
        south {return [list [expr {$y - [$die yMin]}] $x]}
    }
}

# serpentine over stripes of equal count across a run, each stripe sorted by depth, the first
# one away from the port edge. runs are lists of {position depth inst}, sorted by position from
# the side where they start.
proc serpentine {run} {
    set count [llength $run]
    set positions [lmap flop $run {lindex $flop 0}]
    set depths [lmap flop $run {lindex $flop 1}]
    set width [expr {max(1.0, abs([lindex $positions end] - [lindex $positions 0]))}]
    set length [expr {max(1.0, [tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths])}]
    set pitch [expr {sqrt(3.0 * $width * $length / $count)}]
    set stripes [expr {max(1, min(2 * max(1, round($width / (2.0 * $pitch))), 2 * ($count / 2)))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set from [expr {$stripe * $count / $stripes}]
        set to [expr {($stripe + 1) * $count / $stripes - 1}]
        set part [lsort -real -index 1 [lrange $run $from $to]]
        if {$stripe % 2} {
            set part [lreverse $part]
        }
        foreach flop $part {
            lappend ordered [lindex $flop 2]
        }
    }
    return $ordered
}

# a serpentine still leaves a long hop where a stripe leaves a pocket of flops (a channel or a
# notch). every hop over 5 um is tried against every other hop of the chain, and the part
# between them is reversed when that makes the two shorter (2-opt). the ports stay at the ends.
proc untangle {scan_in chain scan_out} {
    global dbu
    set points [list [centre $scan_in]]
    foreach inst $chain {
        lappend points [centre $inst]
    }
    lappend points [centre $scan_out]
    set chain [list {} {*}$chain {}]
    set last [expr {[llength $points] - 2}]
    set limit [expr {5 * $dbu}]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i <= $last} {incr i} {
            lassign [lindex $points $i] ax ay
            lassign [lindex $points $i+1] bx by
            set hop [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$hop < $limit} continue
            set best 0
            for {set j 0} {$j <= $last} {incr j} {
                if {abs($j - $i) < 2} continue
                lassign [lindex $points $j] cx cy
                lassign [lindex $points $j+1] dx dy
                if {$j > $i} {
                    set gain [expr {$hop + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                } else {
                    set gain [expr {$hop + abs($cx - $dx) + abs($cy - $dy) - abs($cx - $ax) - abs($cy - $ay) - abs($dx - $bx) - abs($dy - $by)}]
                }
                if {$gain > $best} {
                    set best $gain
                    set partner $j
                }
            }
            if {$best > 0} {
                set low [expr {min($i, $partner) + 1}]
                set high [expr {max($i, $partner)}]
                set points [lreplace $points $low $high {*}[lreverse [lrange $points $low $high]]]
                set chain [lreplace $chain $low $high {*}[lreverse [lrange $chain $low $high]]]
                set changed 1
            }
        }
    }
    return [lrange $chain 1 end-1]
}

# chains start from the nearest flop and take the nearest one next
proc walk {point groups} {
    set chain {}
    while {[llength $groups]} {
        set best {}
        set best_distance Inf
        set index 0
        foreach group $groups {
            foreach flop $group {
                set distance [expr {abs([lindex $flop 0] - [lindex $point 0]) + abs([lindex $flop 1] - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $flop]
                }
            }
            incr index
        }
        lassign $best index flop
        set left [lsearch -all -inline -not -exact [lindex $groups $index] $flop]
        set groups [lreplace $groups $index $index]
        while 1 {
            lappend chain [lindex $flop 2]
            set point [lrange $flop 0 1]
            if {![llength $left]} break
            set best_distance Inf
            foreach candidate $left {
                set distance [expr {abs([lindex $candidate 0] - [lindex $point 0]) + abs([lindex $candidate 1] - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set flop $candidate
                }
            }
            set left [lsearch -all -inline -not -exact $left $flop]
        }
    }
    return $chain
}

set order {}
dict for {index ports} $chains {
    set along [lindex [edge_coordinates [centre [dict get $ports in]]] 1]
    set along_out [lindex [edge_coordinates [centre [dict get $ports out]]] 1]
    lappend order [list $index [expr {($along + $along_out) / 2.0}]]
}
set order [lsort -real -index 1 $order]

if {[info exists scan_order] && $scan_order eq "clock"} {
    # a chain that passes between gated branches crosses their clock skew in its hold check,
    # so the flops of one clock gate stay together, and the ungated ones in tiles of 20 um.
    set tile [expr {20 * $dbu}]
    set groups [dict create]
    foreach inst $flops {
        set key {}
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set key [[$iterm getInst] getName]
            }
        }
        lassign [centre $inst] x y
        if {$key eq {}} {
            set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
        }
        dict lappend groups $key [list $x $y $inst [lindex [edge_coordinates [list $x $y]] 1]]
    }

    # groups along the port edge, each chain filled with whole groups where the count allows
    set along {}
    dict for {key group} $groups {
        set sum 0.0
        foreach flop $group {
            set sum [expr {$sum + [lindex $flop 3]}]
        }
        lappend along [list [expr {$sum / [llength $group]}] [lsort -real -index 3 $group]]
    }
    set total [llength $flops]
    set band 0
    set quota [expr {$total / $scan_chains + ($band < $total % $scan_chains)}]
    set filled 0
    set current {}
    set members [dict create]
    foreach entry [lsort -real -index 0 $along] {
        set rest [lindex $entry 1]
        while {[llength $rest]} {
            set room [expr {$quota - $filled}]
            lappend current [lrange $rest 0 [expr {$room - 1}]]
            incr filled [llength [lindex $current end]]
            set rest [lrange $rest $room end]
            if {$filled == $quota} {
                set index [lindex $order $band 0]
                set start [centre [dict get $chains $index in]]
                dict set members $index [walk $start $current]
                incr band
                set quota [expr {$total / $scan_chains + ($band < $total % $scan_chains)}]
                set filled 0
                set current {}
            }
        }
    }
} else {
    # bands along the port edge, one per chain, of equal flop count
    set placed {}
    foreach inst $flops {
        lassign [edge_coordinates [centre $inst]] depth position
        lappend placed [list $position $depth $inst]
    }
    set placed [lsort -real -index 0 $placed]

    # a band is cut into runs where it holds no flop over 10 um of depth (a partition or a macro
    # row), so that the chain finishes one run before it crosses the gap, and crosses it only
    # once on the way out and once on the way back
    set gap [expr {10 * $dbu}]
    set total [llength $placed]
    set first 0
    set members [dict create]
    for {set band 0} {$band < $scan_chains} {incr band} {
        set count [expr {$total / $scan_chains + ($band < $total % $scan_chains)}]
        set flops_in_band [lrange $placed $first [expr {$first + $count - 1}]]
        incr first $count
        set index [lindex $order $band 0]

        set runs {}
        set run {}
        foreach flop [lsort -real -index 1 $flops_in_band] {
            if {[llength $run] && [lindex $flop 1] - [lindex $run end 1] > $gap} {
                lappend runs $run
                set run {}
            }
            lappend run $flop
        }
        lappend runs $run

        # start on the side of the band nearer scan_in, and take each run from where the last one ended
        set start [lindex [edge_coordinates [centre [dict get $chains $index in]]] 1]
        set reverse [expr {abs($start - [lindex $flops_in_band end 0]) < abs($start - [lindex $flops_in_band 0 0])}]
        set chain {}
        foreach run $runs {
            set run [lsort -real -index 0 $run]
            if {$reverse} {
                set run [lreverse $run]
            }
            lappend chain {*}[serpentine $run]
            set reverse [expr {!$reverse}]
        }
        dict set members $index [untangle [dict get $chains $index in] $chain [dict get $chains $index out]]
    }
}

# every scan flop in exactly one chain, lengths within one flop
set seen [dict create]
set lengths {}
dict for {index chain} $members {
    lappend lengths [llength $chain]
    foreach inst $chain {
        if {[dict exists $seen $inst]} {
            error "[$inst getName] is in chains [dict get $seen $inst] and $index"
        }
        dict set seen $inst $index
    }
}
foreach inst $flops {
    if {![dict exists $seen $inst]} {
        error "[$inst getName] is in no chain"
    }
}
if {[dict size $seen] != [llength $flops]} {
    error "[dict size $seen] flops in chains, [llength $flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths $lengths are not balanced"
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc micron_distance {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# stitching
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "# chain length scan_in_net scan_out_port parity wire_um flops, from scan_in to scan_out"
set wire_total 0.0
set removed 0
dict for {index chain} $members {
    set scan_in [dict get $chains $index in]
    set scan_out [dict get $chains $index out]

    # first SI on the scan_in net, or on its input buffer's output
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    } elseif {[llength $loads] > 0} {
        error "[$scan_in getName] already drives [llength $loads] pins"
    }
    set in_net [$net getName]

    set previous $net
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_qn"]
            $qn connect $previous
        }
    }

    # last QN to the scan_out port, or to its output buffer, in place of the tie
    set net [$scan_out getNet]
    set source [driver $net]
    if {$source ne "NULL" && [is_buffer [$source getInst]]} {
        set target [input_iterm [$source getInst]]
        set tie_net [$target getNet]
        $target disconnect
        $target connect $previous
    } else {
        $scan_out connect $previous
        set tie_net $net
    }
    set tie [expr {$tie_net eq "NULL" ? "NULL" : [driver $tie_net]}]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "[$scan_out getName] was driven by [expr {$tie eq "NULL" ? "nothing" : [[$tie getInst] getName]}], not by a tie"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
        incr removed
    }

    set wire 0.0
    set point [centre $scan_in]
    foreach inst $chain {
        set next [centre $inst]
        set wire [expr {$wire + [micron_distance $point $next]}]
        set point $next
    }
    set wire [expr {$wire + [micron_distance $point [centre $scan_out]]}]
    set wire_total [expr {$wire_total + $wire}]

    # every SDFH inverts, and the port buffers do not
    set parity [expr {[llength $chain] % 2}]
    puts $report [join [list $index [llength $chain] $in_net [$scan_out getName] $parity [format %.1f $wire] \
        {*}[lmap inst $chain {$inst getName}]]]
    puts [format "chain %2d: %5d flops, %s to %s, %s, %.1f um" $index [llength $chain] $in_net \
        [$scan_out getName] [expr {$parity ? "inverting" : "not inverting"}] $wire]
}
close $report
puts [format "scan chains: %d from the %s edge, %d flops, lengths %d to %d, %.1f um of hops, %d ties removed" \
    $scan_chains $port_edge [llength $flops] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    $wire_total $removed]

# no SI left on its own flop's QN
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "[$inst getName] still shifts into itself"
    }
}

source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

check_supplies
check_constraints
stage_report 4_chains 1
write_db $build_dir/4_chains.odb
