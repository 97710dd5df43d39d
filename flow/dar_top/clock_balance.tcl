# the tool sizes all its delay chains from one timing of the unbalanced tree, and each chain
# unloads the nets above it, so most gated branches came out 10 to 50 ps ahead of the ungated
# registers. the branches are measured again at SS and corrected in a few rounds: a delay buffer
# whose branches are all late is taken out, and an early gate gets buffers at its clock pin.

proc is_tree_cell {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_gate {master} {
    return [string match ICG* [$master getName]]
}

proc pin_arrival {iterm} {
    return [midway_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# the net of the tree's root, found upwards from a gate's clock pin
proc balance_root {block} {
    foreach inst [$block getInsts] {
        if {[is_gate [$inst getMaster]]} break
    }
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        set master [$driver getMaster]
        if {[is_tree_cell $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[is_gate $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return $net
        }
    }
}

# register clock pins and clock gates below a net, through buffers
proc branch_sinks {block net} {
    set registers {}
    set gates {}
    foreach tree_net [tree_nets $block $net] {
        foreach sink [$tree_net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            if {[is_tree_cell $master] || [$master isBlock]} continue
            if {[is_gate $master]} {
                lappend gates [$sink getInst]
            } elseif {[[$sink getMTerm] getSigType] eq "CLOCK"} {
                lappend registers $sink
            }
        }
    }
    return [list $registers $gates]
}

# a partition's clock pin below a net, which keeps the buffers above it
proc holds_partition {block net} {
    foreach tree_net [tree_nets $block $net] {
        foreach sink [$tree_net getITerms] {
            if {[[[$sink getInst] getMaster] getName] in $::partition_masters} {
                return 1
            }
        }
    }
    return 0
}

# branch names below a net: each gate's own, and "" for ungated registers
proc branch_names {block net} {
    lassign [branch_sinks $block $net] registers gates
    set names [lmap gate $gates {$gate getName}]
    if {[llength $registers]} {
        lappend names ""
    }
    return $names
}

# mean arrival of each branch, the ungated registers under ""
proc measure_branches {block root} {
    set branches [dict create]
    lassign [branch_sinks $block $root] registers gates
    foreach branch [concat [list [list "" $registers]] [lmap gate $gates {list [$gate getName] [lindex [branch_sinks $block [[$gate findITerm GCLK] getNet]] 0]}]] {
        lassign $branch name pins
        set total 0.0
        set count 0
        foreach pin $pins {
            set arrival [pin_arrival $pin]
            if {$arrival eq ""} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        if {$count} {
            dict set branches $name [expr {$total / $count}]
        }
    }
    return $branches
}

proc report_branches {label branches target} {
    set early 0
    set late 0
    set gated {}
    dict for {name mean} $branches {
        if {$name eq ""} continue
        lappend gated $mean
        if {$mean < $target - 20} {
            incr early
        } elseif {$mean > $target + 20} {
            incr late
        }
    }
    puts [format "clock balance %s: target %.1f ps, ungated %.1f ps, gates %.1f to %.1f ps, %d early and %d late by over 20 ps (SS)" \
        $label $target [dict get $branches ""] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] $early $late]
}

# a register whose data comes straight from an input port, through the port's buffer
proc takes_port {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [[$driver getInst] getMaster]]} {
        return 0
    }
    set input [[[$driver getInst] findITerm A] getNet]
    return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
}

# a buffer leaves the tree, and its loads move to its input net
proc remove_tree_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach sink [$output getITerms] {
        if {[$sink getInst] eq $inst} continue
        $sink disconnect
        $sink connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set balance_root_net [balance_root $block]
set balance_added 0
set balance_removed 0
set branches [measure_branches $block $balance_root_net]

# gates whose registers capture input ports aim lower by the late tolerance, since their hold
# from the port counts from the mean arrival through a port buffer alone, and their inputs have
# setup to spare
set port_gates {}
foreach gate [lindex [branch_sinks $block $balance_root_net] 1] {
    set registers [lindex [branch_sinks $block [[$gate findITerm GCLK] getNet]] 0]
    set fed 0
    foreach register $registers {
        incr fed [takes_port [$register getInst]]
    }
    if {$fed > [llength $registers] / 2} {
        lappend port_gates [$gate getName]
    }
}
puts "clock balance: [llength $port_gates] gates capture input ports"

# a gate can be made later but seldom earlier, so the target leaves one gate in twenty later
# than the tolerance, and never lies below the median gate
set gate_means [lsort -real [dict values [dict remove $branches ""]]]
set gate_count [llength $gate_means]
set balance_target [expr {max([lindex $gate_means [expr {$gate_count / 2}]], \
    [lindex $gate_means [expr {$gate_count * 19 / 20}]] - $clock_balance_late)}]
report_branches start $branches $balance_target
set dbu [$block getDbUnitsPerMicron]

for {set round 1} {$round <= $clock_balance_rounds} {incr round} {

    # delay buffers above late branches only, the deepest first, one for each branch in a round
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)(delaybuf_|clock_balance_)} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set names [branch_names $block $output]
        if {![llength $names] || [holds_partition $block $output]} continue
        set input [pin_arrival [$inst findITerm A]]
        set least Inf
        foreach name $names {
            if {[dict exists $branches $name]} {
                set least [expr {min($least, [dict get $branches $name] - $balance_target)}]
            }
        }
        if {$least == Inf || $least < 0.75 * ([pin_arrival [$inst findITerm Y]] - $input)} continue
        lappend candidates [list $input $inst $names]
    }
    set touched [dict create]
    set removals {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate input inst names
        set seen 0
        foreach name $names {
            if {[dict exists $touched $name]} {
                set seen 1
            }
        }
        if {$seen} continue
        foreach name $names {
            dict set touched $name 1
        }
        lappend removals $inst
    }
    foreach inst $removals {
        remove_tree_buffer $inst
        incr balance_removed
    }
    estimate_parasitics -placement

    # early branches, counted in the buffer's delay at SS. an early gate gets them at its clock
    # pin, and the ungated registers ahead of the topmost buffer that clocks them alone.
    dict for {name mean} $branches {
        if {[dict exists $touched $name]} continue
        set short [expr {$balance_target - $mean - ($name in $port_gates ? $clock_balance_late : 0)}]
        if {$short < $clock_balance_tolerance} continue
        if {$name eq ""} {
            set head {}
            foreach net [tree_nets $block $balance_root_net] {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [branch_names $block $net] ne [list ""] || [holds_partition $block $net]} continue
                set arrival [pin_arrival [[$driver getInst] findITerm A]]
                if {![llength $head] || $arrival < [lindex $head 0]} {
                    set head [list $arrival [$driver getInst]]
                }
            }
            if {![llength $head]} continue
            set cell [lindex $head 1]
            set pin [$cell findITerm A]
        } else {
            set cell [$block findInst $name]
            set pin [$cell findITerm CLK]
        }
        lassign [$cell getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set index 0} {$index < max(1, round($short / $clock_balance_step))} {incr index} {
            set buffer clock_balance_$balance_added
            insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins [$cell getName]/[[$pin getMTerm] getName]] \
                -location $location -buffer_name $buffer -net_name $buffer
            [$pin getNet] setSigType CLOCK
            incr balance_added
        }
    }

    estimate_parasitics -placement
    set branches [measure_branches $block $balance_root_net]
    report_branches "round $round ($balance_removed out, $balance_added added)" $branches $balance_target
}
puts "clock balance: $balance_removed delay buffers taken out, $balance_added buffers added"

# the port budgets count from the new mean
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the forwarded clock's port buffer moves to the new mean before the partitions' pins settle
# against its edge. on the tree of run "mends, fifth build" the pins settled while the buffer
# stood 52 ps before the mean, which it reached only afterwards.
# with several corners loaded the constraints take the forwarded clock's edge at its port
# buffer, early for a hold check, where sign-off takes the generated clock's late edge less the
# common path: 52.2 ps later at SS, 37.9 ps at TT and 30.5 ps at FF at the south partition's
# outputs on the routes of that run. the pins settle with the link outputs' hold counted from an
# edge 30 ps later (a negative minimum output delay), the figure of FF, where the partitions'
# inputs hold least. the constraints are read again afterwards, since the repairs cannot buffer
# a port that abuts a partition pin.
# a pin that leaves or joins a trunk net above the buffer moves its edge (18.6 ps earlier at SS
# after one settling), so the buffer is aligned and the pins settled twice, and the tree stage's
# own alignment after this script is left out
set forward_hold_spread 30
for {set pass 1} {$pass <= 2} {incr pass} {
    align_clock_outputs $block $outputs_detached
    set forward_driver [get_pins -of_objects [get_nets dbg_clk_out] -filter "direction == output"]
    set_output_delay -clock dbg_clk -reference_pin $forward_driver -min [expr {-$forward_hold_spread}] \
        [get_ports -filter "direction == output" lnk_*]
    settle_block_clock_pins $block $blocks_detached $insertion
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
puts [format "clock output dbg_clk_out after the partitions settled: buffer output at %.1f ps (SS)" \
    [midway_arrival $forward_driver]]
set outputs_detached {}
