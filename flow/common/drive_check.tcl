# the drive repair's check on its own routes (flow/common/drive.tcl): the routed database is
# extracted in a session of its own, and every pin over Liberty's or the SDC's slew or capacitance
# limit at either corner is listed; the stage fails if one is left
source flow/common/eco_setup.tcl
set stage $::env(ECO_STAGE)
set spef $build_dir/${stage}_check.spef
exec env EXTRACT_INPUT=$stage_input EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash -threads $threads \
    flow/common/extract.tcl > $build_dir/logs/${stage}_extract_check.log 2>@1
foreach name $repair_corners {
    read_spef -corner $name $spef
}
file delete $spef
tee -variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
set pins {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
    }
}
set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$counted != [llength $pins]} {
    error "the limit report lists [llength $pins] pins where OpenSTA counts $counted violations"
}
puts [format "drive check: %d pins over a slew or capacitance limit on the routes, setup %.1f ps, hold %.1f ps" \
    [llength $pins] [worst_slack -max] [worst_slack -min]]
if {[llength $pins]} {
    error "[llength $pins] pins over a slew or capacitance limit after the drive repair's routing: [lrange $pins 0 9]"
}
