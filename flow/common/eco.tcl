# the last repair on the routes, in rounds. each round repairs on the extracted routes of the one
# before and routes what it changed, in sessions of their own, since extraction in a session
# breaks a later detailed_route there (runs/eco.rst)
source flow/common/settings.tcl
source flow/common/eco_settings.tcl

proc eco_session {script log settings} {
    return [catch {exec env {*}$settings openroad -exit -no_init -no_splash -threads $::threads $script > $log 2>@1}]
}

# the lines of a session's log that the stage's own log repeats
proc eco_echo {log patterns} {
    foreach line [split [exec cat $log] \n] {
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                puts "  $line"
                break
            }
        }
    }
}

# worst setup and hold slack over the corners of a stage report
proc eco_slack {report} {
    set text [exec cat $report]
    set setup [lmap {match value} [regexp -all -inline {setup_ps\s+wns (-?[0-9.]+)} $text] {set value}]
    set hold [lmap {match value} [regexp -all -inline {hold_ps\s+wns (-?[0-9.]+)} $text] {set value}]
    if {![llength $setup] || ![llength $hold]} {
        error "$report gives no setup or hold slack"
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

file delete $build_dir/5_eco.odb
set input 5_route.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set stage 5_eco_$round
    set placed ${stage}_placed.odb
    set routed ${stage}.odb

    # repair
    set log $build_dir/logs/${stage}_repair.log
    puts "eco round $round: repair on $input"
    if {[eco_session flow/common/eco_repair.tcl $log [list ECO_INPUT=$input ECO_PLACED=$placed ECO_STAGE=$stage]]} {
        eco_echo $log {{^Error} {^\[ERROR}}
        error "round $round's repair failed (logs/${stage}_repair.log)"
    }
    eco_echo $log {{^eco:} {^\s+(setup|hold)_ps} {RSZ-00(32|38|39|51|62)}}

    # routing. a session whose router finds no access point on a pin (DRT-1231), also on a net that
    # the repair did not touch, gives that pin's net to the next session to route without its wires
    set reopen $build_dir/${stage}_reopen.txt
    close [open $reopen w]
    set pins {}
    for {set try 1} {1} {incr try} {
        set log $build_dir/logs/${stage}_route_$try.log
        set failed [eco_session flow/common/eco_route.tcl $log \
            [list ECO_INPUT=$placed ECO_OUTPUT=$routed ECO_STAGE=$stage ECO_REOPEN=$reopen]]
        eco_echo $log {{^eco route} {^routing violations} {^\[ERROR} {^Error}}
        if {!$failed} break
        set new 0
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]] {
            if {$pin ni $pins} {
                lappend pins $pin
                incr new
            }
        }
        if {!$new} {
            error "round $round's routing failed (logs/${stage}_route_$try.log)"
        }
        if {$try >= $eco_route_tries} {
            error "round $round's routing stopped on pins without an access point in $try sessions"
        }
        set file [open $reopen w]
        puts $file [join $pins \n]
        close $file
    }
    file delete $build_dir/$placed
    lassign [eco_slack $build_dir/reports/$stage.rpt] setup hold
    puts "eco round $round: routed in $try session(s), [llength $pins] pin(s) without access point,\
        setup $setup ps, hold $hold ps"
    set input $routed
    if {$setup >= 0 && $hold >= 0} break
}

# the last round's database and report stand as the stage's
file rename -force $build_dir/$input $build_dir/5_eco.odb
foreach suffix {.rpt _paths.rpt _groups.rpt} {
    file copy -force $build_dir/reports/[file rootname $input]$suffix $build_dir/reports/5_eco$suffix
}
