set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

if {![info exists corner]} {
    set corner SS
}

# repair after the clock tree sees the slow and the fast corner at once
if {[info exists repair_corners]} {
    define_corners {*}$repair_corners
    foreach name $repair_corners {
        foreach lib [concat [cell_libs $name $place_vts] [lmap master $macro_masters {macro_lib $master}] [dict get $extra_libs $name]] {
            read_liberty -corner $name $lib
        }
    }
} else {
    foreach lib [cell_libs $corner $place_vts] {
        read_liberty $lib
    }
    foreach name $macro_masters {
        read_liberty [macro_lib $name]
    }
    foreach lib [dict get $extra_libs $corner] {
        read_liberty $lib
    }
}

if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [cell_lefs $place_vts] {
        read_lef $lef
    }
    foreach name $macro_masters {
        read_lef [macro_lef $name]
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
    read_verilog $build_dir/$stage_input
    link_design $top
} else {
    read_db $build_dir/$stage_input
}

# a constraint that matches nothing is an error here, not a warning
proc read_constraints {sdc} {
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log message]} {
        error "$sdc: $message"
    }
}
read_constraints $sdc
