# the top's flat repair on the slew repair's routes (stage 5_flat): one session applies the change
# list that scripts/flat_eco.sh chose on the flat timing of both levels (flow/dar_top/flat_apply.tcl),
# sessions of their own route the nets it changed (flow/common/eco_route.tcl), and the slew and
# capacitance limits are checked again on the new routes (flow/common/drive_check.tcl), as in the
# slew repair (flow/common/drive.tcl)
source flow/common/settings.tcl
source flow/common/eco_settings.tcl
source flow/common/drive_settings.tcl

proc flat_session {script log settings} {
    return [catch {exec env {*}$settings openroad -exit -no_init -no_splash -threads $::threads $script > $log 2>@1}]
}

proc flat_echo {log patterns} {
    foreach line [split [exec cat $log] \n] {
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                puts "  $line"
                break
            }
        }
    }
}

# a later round (flow/dar_top/flat2.tcl) names its own stage, input and list
if {![info exists flat_stage]} {
    set flat_stage 5_flat
    set flat_input 5_drive.odb
    set flat_list $::env(FLAT)
}
set stage $flat_stage
set placed ${stage}_placed.odb
set list $flat_list
file delete $build_dir/$stage.odb

set log $build_dir/logs/${stage}_apply.log
puts "flat repair on $flat_input with $list"
if {[flat_session flow/dar_top/flat_apply.tcl $log [list ECO_INPUT=$flat_input ECO_PLACED=$placed ECO_STAGE=$stage FLAT_LIST=$list]]} {
    flat_echo $log {{^Error} {^\[ERROR}}
    error "the flat repair failed (logs/${stage}_apply.log)"
}
flat_echo $log {{^flat:} {^\s+(setup|hold)_ps}}

set reopen $build_dir/${stage}_reopen.txt
close [open $reopen w]
set pins {}
for {set try 1} {1} {incr try} {
    set log $build_dir/logs/${stage}_route_$try.log
    set failed [flat_session flow/common/eco_route.tcl $log \
        [list ECO_INPUT=$placed ECO_OUTPUT=$stage.odb ECO_STAGE=$stage ECO_REOPEN=$reopen]]
    flat_echo $log {{^eco route} {^routing violations} {^\[ERROR} {^Error} {^\s+(setup|hold)_ps}}
    if {!$failed} break
    set new 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]] {
        if {$pin ni $pins} {
            lappend pins $pin
            incr new
        }
    }
    if {!$new} {
        error "the flat repair's routing failed (logs/${stage}_route_$try.log)"
    }
    if {$try >= $drive_route_tries} {
        error "the flat repair's routing stopped on pins without an access point in $try sessions"
    }
    set file [open $reopen w]
    puts $file [join $pins \n]
    close $file
}
file delete $build_dir/$placed
puts "flat repair: routed in $try session(s), [llength $pins] pin(s) without access point"

set log $build_dir/logs/${stage}_check.log
set failed [flat_session flow/common/drive_check.tcl $log [list ECO_INPUT=$stage.odb ECO_STAGE=$stage]]
flat_echo $log {{^drive check:} {^\[ERROR} {^Error}}
if {$failed} {
    file rename -force $build_dir/$stage.odb $build_dir/${stage}_unchecked.odb
    error "the flat repair's routes fail the limit check (logs/${stage}_check.log); the database is kept as ${stage}_unchecked.odb"
}
