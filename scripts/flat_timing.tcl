source flow/common/platform.tcl
suppress_msg 1212

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
set no_spef $::env(FLAT_NO_SPEF)
file mkdir $out
set log [open $out/checks.rpt w]

set partitions [dict create u_link_n dar_link_ns u_link_s dar_link_ns u_link_e dar_link_ew u_link_w dar_link_ew]
if {$level ne "dar_top"} {
    set partitions [dict create]
}
set sdc constraints/[dict get {dar_top dar_top dar_link_ns dar_link dar_link_ew dar_link} $level]_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}
set faults {}
set started [clock seconds]

proc note {text} {
    puts $::log $text
    puts $text
}

proc mark {label} {
    note [format "%6d s  %s" [expr {[clock seconds] - $::started}] $label]
}

proc fault {text} {
    lappend ::faults $text
    note "FAULT $text"
}

proc result_row {status} {
    global out level mode corner
    set file [open $out/row.txt w]
    puts $file [join [list $level $mode $corner {*}$status] \t]
    close $file
}

# a step whose warnings are faults: nothing may be left unread or unmatched
proc strict_step {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts $::log "--- $label\n$text"
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fault "$label: $line"
        }
    }
    if {$failed} {
        fault "$label: $message"
    }
    return $failed
}

proc stop {} {
    result_row [list - - - - - - - - - - "fault: [lindex $::faults 0]"]
    close $::log
    exit 1
}

proc region {name} {
    set head [lindex [split $name /] 0]
    if {[dict exists $::partitions $head]} {
        return $head
    }
    return [expr {[dict size $::partitions] ? "top" : $::level}]
}

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.1f $value]
}

# inputs
set verilog [list [dict get $netlists $level]]
foreach master [lsort -unique [dict values $partitions]] {
    lappend verilog [dict get $netlists $master]
}
set spef [dict create]
if {!$no_spef} {
    foreach instance [concat . [dict keys $partitions]] {
        if {[dict exists $parasitics $instance]} {
            dict set spef $instance [dict get $parasitics $instance]
        } else {
            fault "no parasitics given for [expr {$instance eq "." ? $level : $instance}]"
        }
    }
}
foreach file [concat $verilog [dict values $spef]] {
    if {![file readable $file]} {
        fault "missing input $file"
    }
}
if {[llength $faults]} {
    stop
}
note "netlists $verilog"
note "parasitics $spef"

# libraries of the corner
foreach lib [cell_libs $corner {LVT RVT SLVT}] {
    read_liberty $lib
}
foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [macro_lib $name]
}
if {$level eq "dar_top"} {
    read_liberty views/dar_pll_[string tolower $corner].lib
}

mark "libraries read"

# netlists, the partitions as modules of their own
foreach file $verilog {
    strict_step "read_verilog $file" {read_verilog $file}
}
if {[strict_step "link_design $level" {link_design -no_black_boxes $level}]} {
    stop
}
dict for {instance master} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $master || ![get_property $cell is_hierarchical]} {
        fault "$instance is not a hierarchical $master"
    }
}
if {[llength $faults]} {
    stop
}

mark "netlists linked"

# a top port whose shape lies on a partition's pin joins it with no wire, so the extraction writes
# no net for it (the top floorplan check's feedthrough item holds each such net to the port, one
# partition pin and touching shapes). such a net is annotated here with 1 af and 1 mohm, which join
# the port to the partition's own network at its pin. these are read first, so that the top's
# extraction replaces any of them that has a wire, and any other net without parasitics stays a
# fault below.
proc abutted_nets {} {
    set nets {}
    foreach port [get_ports *] {
        set net [get_nets -quiet [get_name $port]]
        if {$net eq ""} continue
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] != 1 || [llength [get_ports -quiet -of_objects $net]] != 1} continue
        set pin [lindex $pins 0]
        if {![dict exists $::partitions [lindex [split [get_full_name $pin] /] 0]]} continue
        lappend nets [list [get_full_name $net] [get_name $port] [get_property $port direction] \
            [get_full_name $pin] [get_property $pin direction]]
    }
    return $nets
}
if {!$no_spef && [dict size $partitions]} {
    set abutted [abutted_nets]

    set file [open $out/abutted.spef w]
    puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$level\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach entry $abutted {
        lassign $entry net port port_direction pin pin_direction
        set port_end [expr {$port_direction eq "input" ? "I" : "O"}]
        set pin_end [expr {$pin_direction eq "input" ? "I" : "O"}]
        set pin_name [join [lreplace [split $pin /] end end] /]:[lindex [split $pin /] end]
        puts $file "*D_NET $net 0.001\n*CONN\n*P $port $port_end\n*I $pin_name $pin_end\n*CAP\n1 $port 0.0005\n2 $pin_name 0.0005\n*RES\n1 $port $pin_name 0.001\n*END\n"
    }
    close $file
    strict_step "read_spef $out/abutted.spef" {read_spef $out/abutted.spef}
    note "abutted port nets annotated with no wire: [llength $abutted]"
}

# parasitics
if {!$no_spef} {
    strict_step "read_spef [dict get $spef .]" {read_spef [dict get $spef .]}
    dict for {instance master} $partitions {
        strict_step "read_spef -path $instance" {read_spef -path $instance [dict get $spef $instance]}
    }
}

mark "parasitics read"

# every driver with a load must be annotated; drivers of dangling nets have nothing to time
set annotation ""
if {!$no_spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
}
set unannotated [dict create]
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    set net ""
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net in {"" NULL}} continue
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    dict lappend unannotated [region $name] "$section $name"
}
set annotation_file [open $out/unannotated.rpt w]
puts $annotation_file "$annotation\nloaded:"
set unannotated_count 0
dict for {place names} $unannotated {
    incr unannotated_count [llength $names]
    puts $annotation_file [join $names \n]
}
close $annotation_file
if {$no_spef} {
    note "no parasitics read: development run"
}
dict for {place names} $unannotated {
    fault "$place: [llength $names] loaded nets without parasitics, such as [lindex $names 0]"
}

mark "annotation checked"

# constraints of the mode, with the tree built
set clock_tree_built 1
strict_step "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
    note "port budgets reference [lindex [split $name ,] 0] at [join [lrange [split $name ,] 1 end] ,]"
}

mark "constraints read"

# every register's clock pin must see a clock edge, behind clock gates too
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[ps [get_property $pin arrival_max_rise]] eq "-"} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fault "[llength $unclocked] registers without a clock, first [lrange $unclocked 0 4]"
}

# unconstrained endpoints pass only as a clock's output port or behind set_max_delay bounds
proc endpoint_category {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return clock_output
            }
        }
    }
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            return unknown
        }
    }
    set starts [get_fanin -to $object -startpoints_only]
    if {![llength $starts]} {
        return unknown
    }
    foreach start $starts {
        set path [find_timing_paths -from $start -to $object -path_delay max]
        if {[llength $path] != 1 || ![$path is_path_delay]} {
            return unknown
        }
    }
    return max_delay
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
puts $log "--- check_setup\n$setup_check"
set heading ""
set accepted [dict create]
foreach line [split $setup_check \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        set heading $line
        if {![string match "*unconstrained endpoint*" $line]} {
            fault "check_setup: $line"
        }
        continue
    }
    set name [string trim $line]
    if {![string match "*unconstrained endpoint*" $heading] || $name eq ""} continue
    set category [endpoint_category $name]
    if {$category eq "unknown"} {
        fault "unconstrained endpoint $name"
    } else {
        dict incr accepted $category
    }
}
dict for {category count} $accepted {
    note "check_setup: $count unconstrained endpoints accepted as $category"
}

mark "endpoints checked"

# slack
set figures [dict create]
foreach {check side} {setup max hold min} {
    dict set figures ${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
}

mark "slack reported"

# the worst endpoints and the levels their paths run through
proc route {path_end} {
    set places {}
    foreach point [get_property $path_end points] {
        set place [region [get_full_name [get_property $point pin]]]
        if {[lindex $places end] ne $place} {
            lappend places $place
        }
    }
    return [join $places " > "]
}

set worst [open $out/worst_endpoints.rpt w]
foreach {check side} {setup max hold min} {
    puts $worst [format "%-6s %10s  %-28s %s" $check slack_ps route "start -> end"]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $worst [format "%-6s %10s  %-28s %s -> %s" $check [ps [get_property $path_end slack]] [route $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts $worst ""
}
close $worst

mark "worst endpoints listed"

# paths across a partition boundary: among the endpoints, worst first, those whose worst path
# runs through more than one level (the top and a partition, or two partitions). the scan widens
# until every partition's worst crossing endpoint is found, or every endpoint is read, and until
# it has read past the last failing endpoint. an endpoint whose worst path stays in one level can
# hide a crossing path with more slack behind it, so the crossing figures are the endpoints' worst
# paths; every failing endpoint is counted in the slack figures either way. a search with every
# partition pin as -through did not end in 40 minutes in shift mode, where scan_en is free
dict set figures cross_setup -
dict set figures cross_hold -
if {[dict size $partitions]} {
    set crossing [open $out/crossing.rpt w]
    set worst_of [dict create]
    set failing_of [dict create]
    set worst_end [dict create]
    foreach {check side} {setup max hold min} {
        foreach count {200 2000 20000 200000} {
            set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
            set worst [dict create]
            set failing 0
            set first ""
            set last_slack ""
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                set last_slack $slack
                set places {}
                foreach point [get_property $path_end points] {
                    set place [region [get_full_name [get_property $point pin]]]
                    if {$place ni $places} {
                        lappend places $place
                    }
                }
                if {[llength $places] < 2} continue
                if {$first eq ""} {
                    set first $path_end
                }
                if {$slack < 0} {
                    incr failing
                }
                foreach place $places {
                    if {$place ne "top" && ![dict exists $worst $place]} {
                        dict set worst $place $slack
                    }
                }
            }
            set complete [expr {[llength $ends] < $count}]
            set past_failing [expr {$last_slack eq "" || $last_slack >= 0}]
            if {$complete || ([dict size $worst] == [dict size $partitions] && $past_failing)} break
        }
        if {!$complete && !$past_failing} {
            fault "crossing $check: more than $count endpoints fail, not all read"
        }
        note "crossing $check: [llength $ends] endpoints read"
        dict set worst_of $check $worst
        dict set failing_of $check $failing
        dict set worst_end $check $first
        dict set figures cross_$check [expr {$first eq "" ? "-" : [get_property $first slack]}]
        if {$first eq ""} {
            set file [open $out/crossing_${check}_paths.rpt w]
            puts $file "no endpoint's worst path runs through a partition pin"
            close $file
        } else {
            report_checks -to [get_property $first endpoint] -path_delay $side -group_path_count 1 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/crossing_${check}_paths.rpt
        }
    }
    puts $crossing [format "%-10s %12s %12s" partition setup_wns_ps hold_wns_ps]
    dict for {instance master} $partitions {
        set row [list $instance]
        foreach check {setup hold} {
            set worst [dict get $worst_of $check]
            lappend row [expr {[dict exists $worst $instance] ? [ps [dict get $worst $instance]] : "-"}]
        }
        puts $crossing [format "%-10s %12s %12s" {*}$row]
    }
    foreach check {setup hold} {
        puts $crossing "failing $check endpoints whose worst path crosses a boundary: [dict get $failing_of $check]"
    }
    close $crossing
}

mark "crossing paths reported"

# clock arrival at the registers and macros, late edge, by level and partition
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "dar_pll"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set kind [expr {[string match fakeregfile* $master] ? "macros" : "registers"}]
    dict lappend arrivals [list [join $clocks +] [region [get_full_name $pin]] $kind] $arrival
}

# where the clock enters each partition: its first loads inside
set entries [dict create]
set clock_nets [expr {[dict size $partitions] ? [lmap instance [dict keys $partitions] {list $instance $instance/clk}] : [list [list $level clk]]}]
foreach item $clock_nets {
    lassign $item place net_name
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend times $arrival
        }
    }
    if {[llength $times]} {
        dict set entries $place [tcl::mathfunc::min {*}$times]
    }
}

set clock_file [open $out/clock.txt w]
set mean_of [dict create]
foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock place kind
    set times [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set mean_of $clock $place $kind $mean
    set entry -
    set inside -
    if {$place ne "top" && [dict exists $entries $place]} {
        set entry [ps [dict get $entries $place]]
        set inside [ps [expr {$mean - [dict get $entries $place]}]]
    }
    puts $clock_file [join [list $level $mode $corner $clock $place $kind [llength $times] \
        [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] $entry $inside] \t]
}
close $clock_file

# the forwarded clock against the mean of every register and of the top's own
set forwarded [get_ports -quiet dbg_clk_out]
set forwarded_file [open $out/forwarded.txt w]
if {$forwarded ne ""} {
    set arrival [get_property [sta::get_port_pin $forwarded] arrival_max_rise]
    foreach clock [dict keys $mean_of] {
        set times {}
        foreach key [dict keys $arrivals] {
            if {[lindex $key 0] eq $clock && [lindex $key 2] eq "registers"} {
                lappend times {*}[dict get $arrivals $key]
            }
        }
        if {![llength $times] || [ps $arrival] eq "-" || ![dict exists $mean_of $clock top registers]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set own [dict get $mean_of $clock top registers]
        puts $forwarded_file [join [list $level $mode $corner $clock [ps $arrival] [ps $mean] [ps [expr {$arrival - $mean}]] \
            [ps $own] [ps [expr {$arrival - $own}]]] \t]
    }
}
close $forwarded_file

mark "clock arrival measured"

# result
set status complete
if {[llength $faults]} {
    set status "fault: [lindex $faults 0]"
    if {[llength $faults] > 1} {
        append status " (and [expr {[llength $faults] - 1}] more)"
    }
} elseif {$no_spef} {
    set status "no parasitics (development)"
} elseif {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
    set status violated
}
result_row [list [ps [dict get $figures setup_wns]] [ps [dict get $figures setup_tns]] [dict get $figures setup_failing] \
    [ps [dict get $figures hold_wns]] [ps [dict get $figures hold_tns]] [dict get $figures hold_failing] \
    [ps [dict get $figures cross_setup]] [ps [dict get $figures cross_hold]] \
    [expr {$no_spef ? "-" : $unannotated_count}] $status]
note "result $status"
close $log
if {[llength $faults]} {
    exit 1
}
if {$status eq "violated"} {
    exit 3
}
exit 0
