# the drive repair on the last repair's routes: one session sizes drivers up and splits their loads
# on the extracted routes (flow/common/drive_repair.tcl), and sessions of their own route the nets
# it changed (flow/common/eco_route.tcl), as in the last repair's rounds (flow/common/eco.tcl)
source flow/common/settings.tcl
source flow/common/eco_settings.tcl
source flow/common/drive_settings.tcl

proc drive_session {script log settings} {
    return [catch {exec env {*}$settings openroad -exit -no_init -no_splash -threads $::threads $script > $log 2>@1}]
}

proc drive_echo {log patterns} {
    foreach line [split [exec cat $log] \n] {
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                puts "  $line"
                break
            }
        }
    }
}

set stage 5_drive
set placed ${stage}_placed.odb
file delete $build_dir/$stage.odb

set log $build_dir/logs/${stage}_repair.log
puts "drive repair on 5_eco.odb"
if {[drive_session flow/common/drive_repair.tcl $log [list ECO_INPUT=5_eco.odb ECO_PLACED=$placed ECO_STAGE=$stage]]} {
    drive_echo $log {{^Error} {^\[ERROR}}
    error "the drive repair failed (logs/${stage}_repair.log)"
}
drive_echo $log {{^drive:} {^\s+(setup|hold)_ps}}

# a session whose router finds no access point on a pin (DRT-1231) gives that pin's net to the
# next session to route without its wires
set reopen $build_dir/${stage}_reopen.txt
close [open $reopen w]
set pins {}
for {set try 1} {1} {incr try} {
    set log $build_dir/logs/${stage}_route_$try.log
    set failed [drive_session flow/common/eco_route.tcl $log \
        [list ECO_INPUT=$placed ECO_OUTPUT=$stage.odb ECO_STAGE=$stage ECO_REOPEN=$reopen]]
    drive_echo $log {{^eco route} {^routing violations} {^\[ERROR} {^Error} {^\s+(setup|hold)_ps}}
    if {!$failed} break
    set new 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]] {
        if {$pin ni $pins} {
            lappend pins $pin
            incr new
        }
    }
    if {!$new} {
        error "the drive repair's routing failed (logs/${stage}_route_$try.log)"
    }
    if {$try >= $drive_route_tries} {
        error "the drive repair's routing stopped on pins without an access point in $try sessions"
    }
    set file [open $reopen w]
    puts $file [join $pins \n]
    close $file
}
file delete $build_dir/$placed
puts "drive repair: routed in $try session(s), [llength $pins] pin(s) without access point"

# the limits are checked again on the new routes, since a larger driver loads its own driver
set log $build_dir/logs/${stage}_check.log
set failed [drive_session flow/common/drive_check.tcl $log [list ECO_INPUT=$stage.odb ECO_STAGE=$stage]]
drive_echo $log {{^drive check:} {^\[ERROR} {^Error}}
if {$failed} {
    file rename -force $build_dir/$stage.odb $build_dir/${stage}_unchecked.odb
    error "the drive repair's routes fail its check (logs/${stage}_check.log); the database is kept as ${stage}_unchecked.odb"
}
