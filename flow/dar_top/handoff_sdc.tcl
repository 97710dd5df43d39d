source flow/common/settings.tcl
set clock_tree_built 1
set stage_input 6_final.odb
set sdc $::env(MODE_SDC)
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# plain values only, so the file reads without the sign-off procedures that the mode's SDC sources
set output $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $output.body
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body
if {[regexp -line {^\s*source\s} $text]} {
    error "$output still sources a file"
}
set file [open $output w]
puts $file "# written by flow/dar_top/handoff_sdc.tcl from 6_final.odb and $sdc"
puts -nonewline $file $text
close $file
