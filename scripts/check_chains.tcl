source flow/common/settings.tcl
set chained_input [expr {[info exists ::env(CHAINED)] ? $::env(CHAINED) : "4_chains.odb"}]
set failures 0

proc fail {reason} {
    global failures
    puts "FAIL chains: $reason"
    incr failures
}

if {![file exists $build_dir/$chained_input]} {
    fail "no database $build_dir/$chained_input"
    exit 1
}
read_db $build_dir/$chained_input
set block [ord::get_db_block]

# nets that carry scan_en from its port, through the buffers of its tree
proc scan_enable_nets {block} {
    set bterm [$block findBTerm scan_en]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
            }
        }
    }
    return $nets
}
set enable_nets [scan_enable_nets $block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# SI pins, block pins and ports that a net reaches through buffers and inverters,
# each with the number of inverters on the way
proc scan_sinks {net inverted} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend sinks [list block [$inst getName]/$pin $inverted]
        } elseif {$pin eq "SI"} {
            lappend sinks [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend sinks {*}[scan_sinks $next [expr {$inverted + [string match INV* [$master getName]]}]]
            }
        }
    }
    return $sinks
}

proc scan_sink {net} {
    return [lsearch -all -inline -not -index 0 [scan_sinks $net 0] block]
}

# scan flops of the level
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}

# trace each chain from scan_in through SI and QN to scan_out
set traced [dict create]
set lengths {}
set parities [dict create]
set orders [dict create]
for {set index $scan_first_chain} {$index < $scan_first_chain + $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $index has no scan_in port or net"
        continue
    }
    set net [$port getNet]
    set chain {}
    set inversions 0
    set end ""
    while {1} {
        set sinks [scan_sink $net]
        if {[llength $sinks] != 1} {
            set end "[llength $sinks] scan loads on [$net getName]"
            break
        }
        lassign [lindex $sinks 0] kind sink inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $sink
            break
        }
        if {[dict exists $traced $sink]} {
            set end "[$sink getName], which is in chain [dict get $traced $sink] already"
            break
        }
        dict set traced $sink $index
        lappend chain $sink
        incr inversions
        set net [[$sink findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "[$sink getName] with QN open"
            break
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index runs from scan_in\[$index\] to $end after [llength $chain] flops"
    }
    lappend lengths [llength $chain]
    dict set parities $index [expr {$inversions % 2}]
    dict set orders $index [lmap inst $chain {$inst getName}]

    # plain scan flops only, none excluded
    foreach inst $chain {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK D SE SI QN}} {
                fail "chain $index holds [$inst getName], a [$master getName] with pin [$mterm getName]"
            }
        }
        foreach pattern $scan_excluded {
            if {[string match $pattern [$inst getName]]} {
                fail "chain $index holds [$inst getName], which $pattern excludes"
            }
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || $enable ni $enable_nets} {
            fail "chain $index holds [$inst getName], whose SE is not on scan_en"
        }
    }
}

# chain count and balance
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_in\\\[*" [$bterm getName]]} {
        incr ports
    }
}
if {$scan_chains < 1 || $scan_first_chain + $scan_chains != $ports} {
    fail "$scan_chains chains from port $scan_first_chain, but $ports scan_in ports"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "lengths $lengths are not balanced"
}

# every scan flop in a chain
set loose {}
foreach inst [dict keys $scan_flops] {
    if {![dict exists $traced $inst]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    fail "[llength $loose] scan flops in no chain, such as [join [lrange $loose 0 2] {, }]"
}

# the chains of child blocks, straight from the top's ports to the block's pins and back
for {set index 0} {$index < $scan_first_chain} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set sinks [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_sinks [$port getNet] 0]}]
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "block" || [lindex $sinks 0 2]} {
        fail "scan_in\[$index\] reaches [llength $sinks] loads, not one block pin"
        continue
    }
    set pin [lindex $sinks 0 1]
    regexp {^(.*)/scan_in\[([0-9]+)\]$} $pin -> name child
    set inst [$block findInst $name]
    set net [[$inst findITerm "scan_out\[$child\]"] getNet]
    set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net 0]}]
    if {[llength $sinks] != 1 || [lindex $sinks 0 1] ne "scan_out\[$index\]" || [lindex $sinks 0 2]} {
        fail "$name/scan_out\[$child\] does not reach scan_out\[$index\] alone"
    }
}

# the chain report that the shift simulation reads agrees with the netlist
set report_file $build_dir/reports/scan_chains.txt
if {![file exists $report_file]} {
    fail "no chain report $report_file"
} else {
    set file [open $report_file]
    set reported 0
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        set fields [split $line " "]
        lassign $fields index length in_net out_port parity wire
        incr reported
        if {![dict exists $orders $index]} {
            fail "the report lists chain $index, which is not a chain of this level"
        } elseif {$length != [llength [dict get $orders $index]] || $parity != [dict get $parities $index] \
            || [lrange $fields 6 end] ne [dict get $orders $index]} {
            fail "the report of chain $index ($length flops, parity $parity) differs from the netlist\
                ([llength [dict get $orders $index]] flops, parity [dict get $parities $index])"
        }
    }
    close $file
    if {$reported != $scan_chains} {
        fail "the report lists $reported chains, not $scan_chains"
    }
}

if {$failures} {
    puts "check_chains: $failures failed"
    exit 1
}
puts [format "PASS chains: %d chains of %d to %d flops from scan_in\[%d\], %d scan flops, parities %s" \
    $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_first_chain \
    [dict size $scan_flops] [dict values $parities]]
