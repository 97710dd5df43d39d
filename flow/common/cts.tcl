source flow/common/settings.tcl
set repair_corners {SS FF}
set stage_input 4_chains.odb
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/clock_pins.tcl

source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# the tree builder would give the sram clock pins a macro tree of their own, clocked
# well ahead of the registers, so they leave the net now and join the register tree after.
# forwarded clock outputs do the same.
set block [ord::get_db_block]
set outputs_detached [detach_clock_outputs $block $clock_outputs]
set detached [concat [detach_clock_pins $block $macro_masters] $outputs_detached]
puts "clock pins detached: [llength $detached]"

# hardened blocks are balanced by hand after the tree, with the insertion delay their views publish
set blocks_detached {}
set insertion [dict create]
if {[info exists partition_masters]} {
    source flow/common/block_clocks.tcl
    set blocks_detached [detach_clock_pins $block $partition_masters]
    foreach master $partition_masters {
        dict set insertion $master [published_insertion $master]
    }
}

if {[info exists clock_root_script]} {
    source $clock_root_script
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_buffer $clock_leaf_buffer -root_buf $clock_root_buffer -buf_list $clock_buffers
attach_clock_pins $block $detached
if {[info exists reference_detached]} {
    foreach entry $reference_detached {
        lassign $entry iterm net
        $iterm connect [$block findNet $net]
    }
}

# a level may rework the leaves of the built tree (clock_leaf_script)
if {[info exists clock_leaf_script]} {
    source $clock_leaf_script
}

# budgets after the tree count from the registers' mean arrival and the forwarded clock's port
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $blocks_detached]} {
    attach_block_clock_pins $block $blocks_detached $insertion
    estimate_parasitics -placement
}
if {[info exists clock_balance_script]} {
    source $clock_balance_script
}
if {[llength $outputs_detached]} {
    source flow/common/block_clocks.tcl
    align_clock_outputs $block $outputs_detached
}
report_clock_tree clock_tree_before_repair

detailed_placement -max_displacement $place_displacement
estimate_parasitics -placement
repair_design
# a level may bound the buffers of the repair (REPAIR names a file of its own for these stages)
set hold_buffer_percent 30
set repair_args {}
if {[info exists ::env(REPAIR)] && $::env(REPAIR) ne ""} {
    source $::env(REPAIR)
}
if {[catch {repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_buffer_percent $hold_buffer_percent {*}$repair_args -verbose} message]} {
    # the bound ends the repair with RSZ-0060, and what is left stays open
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "repair stopped at the bound of $hold_buffer_percent% buffers"
}
detailed_placement -max_displacement $place_displacement
optimize_mirroring
estimate_parasitics -placement
global_connect

report_clock_tree clock_tree
check_supplies
check_constraints
stage_report 5_cts 1
write_db $build_dir/5_cts.odb
