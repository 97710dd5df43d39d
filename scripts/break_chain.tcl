# usage: tclsh scripts/break_chain.tcl NETLIST CHAIN_REPORT COPY
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/break_chain.tcl NETLIST CHAIN_REPORT COPY"
    exit 1
}
lassign $argv netlist report copy

# the first chain is cut at its middle flop, whose SI is left open, and two flops of the
# second swap their SI nets
set chains {}
set file [open $report]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend chains [lmap name [lrange [split $line " "] 6 end] {string map {\\ ""} $name}]
}
close $file
if {[llength $chains] < 2} {
    puts stderr "$report lists fewer than two chains"
    exit 1
}
set cut [lindex $chains 0 [expr {[llength [lindex $chains 0]] / 2}]]
set second [lindex $chains 1]
set swapped [list [lindex $second [expr {[llength $second] / 3}]] [lindex $second [expr {2 * [llength $second] / 3}]]]

# line of each one's SI pin
set file [open $netlist]
set lines [split [read $file] \n]
close $file
set found [dict create]
set instance ""
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^ [A-Za-z0-9_]+ \\?(\S+)\s+\(} $line -> name]} {
        set instance $name
    }
    if {$instance in [list $cut {*}$swapped] && [regexp {\.SI\(([^()]*)\)} $line -> net]} {
        dict set found $instance [list $number $net]
    }
}
foreach name [list $cut {*}$swapped] {
    if {![dict exists $found $name]} {
        puts stderr "no SI pin of $name in $netlist"
        exit 1
    }
}

lassign [dict get $found $cut] number net
lset lines $number [string map [list "($net)" "()"] [lindex $lines $number]]
lassign [dict get $found [lindex $swapped 0]] first first_net
lassign [dict get $found [lindex $swapped 1]] second second_net
lset lines $first [string map [list "($first_net)" "($second_net)"] [lindex $lines $first]]
lset lines $second [string map [list "($second_net)" "($first_net)"] [lindex $lines $second]]

set file [open $copy w]
puts -nonewline $file [join $lines \n]
close $file
puts "cut SI of $cut, swapped SI of [lindex $swapped 0] and [lindex $swapped 1]"
