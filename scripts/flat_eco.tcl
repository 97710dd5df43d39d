# The change list of the top's flat repair (stage 5_flat, flow/dar_top/flat.tcl), chosen on the flat
# timing of both levels in func mode (OpenSTA, the three routed netlists and their extracted
# parasitics, one corner per session, as in scripts/flat_timing.tcl). scripts/flat_eco.sh runs
# three steps (FLAT_ECO_STEP), each on the changes of the one before (FLAT_ECO_IN). Only the top's
# own cells change:
#   - setup, at SS: on each path under the setup target, the top's cells (the launching register
#     included) take, one at a time, the size of their family and threshold flavour that gives the
#     path the most slack, while the worst setup slack stays at the target or where it was;
#   - hold, at FF: each top net whose loads in the top end a path under the hold target gets one
#     buffer ahead of those loads; paths that end inside a partition or at an output port are
#     counted and left alone;
#   - verify, at SS: the paths still under the setup target, and under zero hold, are listed.
# Each step writes the whole list so far to FLAT_ECO_OUT. New nets here have no parasitics, so the
# slack is an estimate; the routed result is judged by the flat timing check (make flat-timing).
source flow/common/platform.tcl
suppress_msg 1212

set out $::env(FLAT_ECO_OUT)
set step $::env(FLAT_ECO_STEP)
set corner $::env(FLAT_ECO_CORNER)
set setup_target $::env(FLAT_ECO_SETUP_PS)
set hold_target $::env(FLAT_ECO_HOLD_PS)
set hold_cell $::env(FLAT_ECO_HOLD_CELL)
# the new buffers' names; a later round's list names its own, since the netlist holds the earlier ones
set hold_prefix [expr {[info exists ::env(FLAT_ECO_PREFIX)] && $::env(FLAT_ECO_PREFIX) ne "" ? $::env(FLAT_ECO_PREFIX) : "flat_hold"}]
set build $::env(FLAT_ECO_BUILD)
set crossing_only [expr {[info exists ::env(FLAT_ECO_SCOPE)] && $::env(FLAT_ECO_SCOPE) eq "crossing"}]
set all_sizes [expr {[info exists ::env(FLAT_ECO_SIZES)] && $::env(FLAT_ECO_SIZES) eq "all"}]
set partitions [dict create u_link_n dar_link_ns u_link_s dar_link_ns u_link_e dar_link_ew u_link_w dar_link_ew]

# one corner per session, as in scripts/flat_timing.tcl
foreach lib [cell_libs $corner {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [macro_lib $name]
}
read_liberty views/dar_pll_[string tolower $corner].lib
read_verilog $build/dar_top/6_final.v
read_verilog $build/dar_link_ns/6_final.v
read_verilog $build/dar_link_ew/6_final.v
link_design -no_black_boxes dar_top

# the abutted port nets, as in scripts/flat_timing.tcl
set abutted [open $out.abutted.spef w]
puts $abutted "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"dar_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_eco\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach port [get_ports *] {
    set net [get_nets -quiet [get_name $port]]
    if {$net eq ""} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] != 1 || [llength [get_ports -quiet -of_objects $net]] != 1} continue
    set pin [get_full_name [lindex $pins 0]]
    if {![dict exists $partitions [lindex [split $pin /] 0]]} continue
    set port_end [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
    set pin_end [expr {[get_property [lindex $pins 0] direction] eq "input" ? "I" : "O"}]
    set pin_name [join [lreplace [split $pin /] end end] /]:[lindex [split $pin /] end]
    set name [get_name $port]
    puts $abutted "*D_NET [get_full_name $net] 0.001\n*CONN\n*P $name $port_end\n*I $pin_name $pin_end\n*CAP\n1 $name 0.0005\n2 $pin_name 0.0005\n*RES\n1 $name $pin_name 0.001\n*END\n"
}
close $abutted
read_spef $out.abutted.spef
read_spef $build/dar_top/6_final.spef
dict for {instance master} $partitions {
    read_spef -path $instance $build/$master/6_final.spef
}
file delete $out.abutted.spef

set clock_tree_built 1
read_sdc constraints/dar_top_func.sdc
set_propagated_clock [all_clocks]
puts "flat eco: port budgets reference [array names ::clock_arrival::chosen]"

proc own {name} {
    return [expr {![dict exists $::partitions [lindex [split $name /] 0]]}]
}

proc dont_use_cell {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the larger sizes of a cell's family and threshold flavour with the same pins; with
# FLAT_ECO_SIZES=all, the smaller ones too, as for the first list, where a smaller size cost more
# than it gave once its nets were routed again (runs/flat_eco.rst)
proc other_sizes {inst} {
    set cell [get_property $inst ref_name]
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+f?)_(\S+)$} $cell -> family strength suffix]} {
        return {}
    }
    set area [get_property [lindex [get_lib_cells */$cell] 0] area]
    set ports [lsort [lmap port [get_lib_pins -of_objects [lindex [get_lib_cells */$cell] 0]] {get_name $port}]]
    set sizes {}
    foreach other [get_lib_cells */${family}x*_$suffix] {
        set name [get_name $other]
        if {$name eq $cell || $name in $sizes} continue
        if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+f?)_(\S+)$} $name -> other_family] || $other_family ne $family} continue
        if {[dont_use_cell $name] || [lsort [lmap port [get_lib_pins -of_objects $other] {get_name $port}]] ne $ports} continue
        if {!$::all_sizes && [get_property $other area] <= $area} continue
        lappend sizes $name
    }
    return $sizes
}

proc worst {} {
    return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# the slack of the worst path to an endpoint pin, ps
proc end_slack {pin side} {
    set to $pin
    if {[get_property $pin is_port]} {
        set to [get_ports [get_full_name $pin]]
    }
    set worst 1e6
    foreach end [find_timing_paths -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
    return $worst
}

proc under {side target} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max [expr {$target - 1e-3}] -sort_by_slack]
    return $ends
}

# the changes of the earlier steps (FLAT_ECO_IN), applied as flow/dar_top/flat_apply.tcl applies them
proc add_buffer {buffer cell net loads} {
    if {[get_cells -quiet $buffer] ne ""} {
        error "flat eco: an instance $buffer is already in the netlist (give FLAT_ECO_PREFIX for a later round)"
    }
    make_instance $buffer [lindex [get_lib_cells */$cell] 0]
    make_net ${buffer}_net
    set new [get_nets ${buffer}_net]
    foreach pin $loads {
        disconnect_pin $net $pin
        connect_pin $new $pin
    }
    connect_pin $net [get_pins $buffer/A]
    connect_pin $new [get_pins $buffer/Y]
    return $new
}

set changes {}
set count 0
if {[info exists ::env(FLAT_ECO_IN)] && $::env(FLAT_ECO_IN) ne ""} {
    set file [open $::env(FLAT_ECO_IN)]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            size {
                lassign $fields - name from to
                set inst [get_cells $name]
                if {[get_property $inst ref_name] ne $from} {
                    error "flat eco: $name is [get_property $inst ref_name], the list names $from"
                }
                replace_cell $inst [lindex [get_lib_cells */$to] 0]
            }
            buffer {
                lassign $fields - name cell driver net_name
                set loads [lmap pin [lrange $fields 5 end] {get_pins $pin}]
                set net [get_nets -of_objects [lindex $loads 0]]
                if {[get_full_name $net] ne $net_name} {
                    error "flat eco: [lindex $fields 5] is on [get_full_name $net], the list names $net_name"
                }
                add_buffer $name $cell $net $loads
                incr count
            }
            default {
                error "flat eco: unknown line $line"
            }
        }
        lappend changes $fields
    }
    close $file
    puts "flat eco: [llength $changes] earlier changes applied"
}

lassign [worst] setup_start hold_start
puts "flat eco: $step at $corner, before: setup [ps $setup_start] ps, hold [ps $hold_start] ps"
set setup_floor [expr {min($setup_start, [sta::time_ui_sta $setup_target])}]

# setup: the paths under the target, worst first, until none is left or none improves
if {$step eq "setup"} {
    set sized [dict create]
    for {set round 1} {$round <= 4} {incr round} {
        set ends [under max $setup_target]
        puts "flat eco: setup round $round, [llength $ends] endpoints under $setup_target ps"
        if {![llength $ends]} break
        set progress 0
        # the paths are read before any change, since a change leaves the found paths stale
        set work {}
        foreach end $ends {
            set cells {}
            set names {}
            # the data path only: the launch clock's tree ends at the launching register
            # (the pins are walked from the endpoint back to the launching register)
            set all [[$end path] pins]
            if {[get_full_name [lindex $all 0]] ne [get_full_name [[$end path] pin]]} {
                set all [lreverse $all]
            }
            # with FLAT_ECO_SCOPE=crossing, a path that stays in the top is sized only if it misses
            # (the views time it as flat timing does), since every size routes nets again
            set crossing 0
            foreach pin $all {
                if {[get_property $pin is_port] || ![own [get_full_name $pin]]} {
                    set crossing 1
                    break
                }
            }
            if {$::crossing_only && !$crossing && [sta::time_sta_ui [$end slack]] >= 0} continue
            set pins {}
            foreach pin [lrange $all 1 end] {
                lappend pins $pin
                if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
                if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} break
            }
            foreach pin $pins {
                if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
                set inst [get_cells -of_objects $pin]
                set name [get_full_name $inst]
                if {![own $name] || [get_property $inst is_macro] || $name in $names} continue
                lappend cells $inst
                lappend names $name
            }
            lappend work [list [[$end path] pin] $cells]
        }
        foreach item $work {
            lassign $item endpoint cells
            set endpoint_name [get_full_name $endpoint]
            set before [end_slack $endpoint max]
            puts [format "flat eco: path to %s at %.1f ps through %d of the top's cells" $endpoint_name $before [llength $cells]]
            if {$before >= $setup_target} continue
            foreach inst $cells {
                set name [get_full_name $inst]
                set original [get_property $inst ref_name]
                set best $original
                set best_slack [end_slack $endpoint max]
                foreach size [other_sizes $inst] {
                    replace_cell $inst [lindex [get_lib_cells */$size] 0]
                    set slack [end_slack $endpoint max]
                    if {[sta::worst_slack_cmd max] >= $setup_floor && $slack > $best_slack + 0.5} {
                        set best $size
                        set best_slack $slack
                    }
                }
                replace_cell $inst [lindex [get_lib_cells */$best] 0]
                if {$best ne $original} {
                    if {![dict exists $sized $name]} {
                        dict set sized $name $original
                    }
                    set progress 1
                    puts [format "flat eco: %s from %s to %s, %s to %.1f ps" $name $original $best $endpoint_name $best_slack]
                }
                if {$best_slack >= $setup_target} break
            }
        }
        if {!$progress} break
    }
    dict for {name original} $sized {
        set now [get_property [get_cells $name] ref_name]
        if {$now ne $original} {
            lappend changes [list size $name $original $now]
        }
    }
}

# hold: loads in the top of paths under the target, by net, in two rounds, since loads that stay
# on a net whose other loads moved behind a buffer see a lighter net
if {$step eq "hold"} {
    for {set round 1} {$round <= 2} {incr round} {
        set nets [dict create]
        set net_of [dict create]
        set inside 0
        set at_ports 0
        foreach end [under min $hold_target] {
            set endpoint [[$end path] pin]
            set name [get_full_name $endpoint]
            if {![own $name]} {
                incr inside
                continue
            }
            # an output port's net is the partition's pin that it abuts, or a port buffer's output,
            # which has no load in the top to put a buffer ahead of
            if {[get_property $endpoint is_port]} {
                incr at_ports
                continue
            }
            set net [get_nets -of_objects $endpoint]
            dict set net_of [get_full_name $net] $net
            dict lappend nets [get_full_name $net] $endpoint
        }
        puts "flat eco: hold round $round, [dict size $nets] nets with loads in the top under $hold_target ps, $inside endpoints inside a partition left to its own margin, $at_ports output ports left as they are"
        dict for {net_name loads} $nets {
            set net [dict get $net_of $net_name]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            set from [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : $net_name}]
            set start [tcl::mathfunc::min {*}[lmap pin $loads {end_slack $pin min}]]
            incr count
            set buffer ${::hold_prefix}_$count
            add_buffer $buffer $hold_cell $net $loads
            set hold [tcl::mathfunc::min {*}[lmap pin $loads {end_slack $pin min}]]
            puts [format "flat eco: %s, %s on %s ahead of %d loads, hold %.1f to %.1f ps" \
                $buffer $hold_cell $net_name [llength $loads] $start $hold]
            lappend changes [list buffer $buffer $hold_cell $from $net_name {*}[lmap pin $loads {get_full_name $pin}]]
        }
    }
}

lassign [worst] setup_end hold_end
foreach side {max min} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "flat eco: worst %s path ends at %s, %.1f ps" $side [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end slack]]]
}
puts "flat eco: $step at $corner, after: setup [ps $setup_end] ps, hold [ps $hold_end] ps (estimate, new nets without parasitics)"
if {$step eq "verify"} {
    foreach end [under max $setup_target] {
        puts [format "flat eco: setup under the target: %s %.1f ps" [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end slack]]]
    }
    foreach end [under min 0] {
        puts [format "flat eco: hold under 0: %s %.1f ps" [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end slack]]]
    }
}
set file [open $out w]
foreach change $changes {
    puts $file [join $change " "]
}
close $file
puts "flat eco: [llength $changes] changes written to $out"
