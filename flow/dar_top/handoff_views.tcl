source flow/common/settings.tcl
set corner $::env(CORNER)
set clock_tree_built 1
set stage_input 6_final.odb
set sdc $::env(MODEL_SDC)
source flow/common/open.tcl

read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# one corner in each session, because with several loaded the fast view takes the slow
# clock-to-output delays. the SDC is the mode's hand-off SDC without set_driving_cell,
# which write_timing_model would count into every arc
set name ${top}_$::env(MODE)_[string tolower $corner]
set output $::env(HANDOFF_DIR)/$name.lib
write_timing_model -library_name $name -cell_name $top $output.body
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body
if {![regexp "\n *cell *\\(\"?$top\"?\\)" $text]} {
    error "no cell $top in $output"
}
set file [open $output w]
puts $file "/* written by flow/dar_top/handoff_views.tcl from 6_final.odb, 6_final.spef and [file tail $sdc] at $corner */"
puts -nonewline $file $text
close $file
