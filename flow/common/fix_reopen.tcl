# the nets on which a routing session's router left violations, one pin of each, written for the
# next routing session to route without their wires (ECO_REOPEN of flow/common/eco_route.tcl)
source flow/common/settings.tcl
read_db $build_dir/$::env(FIX_INPUT)
set block [ord::get_db_block]
set report $::env(FIX_DRC)
set names {}
if {[file exists $report]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $report]] {
        if {$name ni $names} {
            lappend names $name
        }
    }
}
set pins {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$report names net $name, which the database does not have"
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        error "net $name has no instance pin to reopen it by"
    }
    set iterm [lindex $iterms 0]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set file [open $::env(FIX_REOPEN) w]
puts -nonewline $file [join $pins \n]
close $file
puts "fix: [llength $names] nets with routing violations in [file tail $report]: [join $names {, }]"
