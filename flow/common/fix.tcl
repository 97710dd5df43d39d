# one more round of the last repair (flow/common/eco_repair.tcl and eco_route.tcl, as they stand)
# on the drive repair's routes, for the setup or hold that its changed routes left; the nets on
# which its router left violations are routed again on new global routes (flow/common/fix_reopen.tcl)
source flow/common/settings.tcl
source flow/common/eco_settings.tcl

proc fix_session {script log settings} {
    return [catch {exec env {*}$settings openroad -exit -no_init -no_splash -threads $::threads $script > $log 2>@1}]
}

proc fix_echo {log patterns} {
    foreach line [split [exec cat $log] \n] {
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                puts "  $line"
                break
            }
        }
    }
}

set input 5_drive.odb
set stage 5_fix
set placed ${stage}_placed.odb
file delete $build_dir/$stage.odb

set log $build_dir/logs/${stage}_repair.log
puts "fix: repair on $input"
if {[fix_session flow/common/eco_repair.tcl $log [list ECO_INPUT=$input ECO_PLACED=$placed ECO_STAGE=$stage]]} {
    fix_echo $log {{^Error} {^\[ERROR}}
    error "the repair failed (logs/${stage}_repair.log)"
}
fix_echo $log {{^eco:} {^\s+(setup|hold)_ps} {RSZ-00(32|38|39|51|62)}}

# the nets with routing violations lose their wires on the repaired database and get new global routes
set log $build_dir/logs/${stage}_reopen.log
if {[fix_session flow/common/fix_reopen.tcl $log [list ECO_INPUT=$placed ECO_PLACED=$placed FIX_DRC=$build_dir/reports/5_drive_drc.rpt]]} {
    fix_echo $log {{^Error} {^\[ERROR}}
    error "the nets with routing violations could not be opened (logs/${stage}_reopen.log)"
}
fix_echo $log {{^fix:}}
set reopen $build_dir/${stage}_reopen.txt
close [open $reopen w]

# a session that stops on a pin without an access point (DRT-1231) adds that pin's net to the nets
# routed again without their wires, as in the last repair's rounds
set pins {}
for {set try 1} {1} {incr try} {
    set log $build_dir/logs/${stage}_route_$try.log
    set failed [fix_session flow/common/eco_route.tcl $log \
        [list ECO_INPUT=$placed ECO_OUTPUT=$stage.odb ECO_STAGE=$stage ECO_REOPEN=$reopen]]
    fix_echo $log {{^eco route} {^routing violations} {^\[ERROR} {^Error} {^\s+(setup|hold)_ps}}
    if {!$failed} break
    set new 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]] {
        if {$pin ni $pins} {
            lappend pins $pin
            incr new
        }
    }
    if {!$new} {
        error "the routing failed (logs/${stage}_route_$try.log)"
    }
    if {$try >= $eco_route_tries} {
        error "the routing stopped on pins without an access point in $try sessions"
    }
    set file [open $reopen w]
    puts $file [join $pins \n]
    close $file
}
file delete $build_dir/$placed
puts "fix: routed in $try session(s), [llength $pins] pin(s) without access point"
