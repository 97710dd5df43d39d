# global placement of the top fills its free area to 0.88, where the settings give 0.80 to every
# stage's reports. the centre cannot hold the switch and the endpoint at a lower density, so the
# placer spills part of them into the notches, and every net between a notch and the centre
# passes an 11.3 um channel. one round of global routing on the global placement read 4,526 units
# of overflow at 0.80, 2,910 at 0.88 and 3,014 at 0.95, and the centre's nets to the northeast
# and northwest notches fell from 760 and 519 to 591 and 417 at 0.88 (runs/dar_top_route.rst).
set place_density 0.88


# the endpoint's busy flags (3,400 cells, 540 um2) meet the rest of the design at a few dozen
# pins: their writes from the broadcast unit, take from the endpoint's class arbiter and ready to
# its pick. without a bound the placer set them at the centre's southwest corner and 239 of
# them in the southwest notch, so that 290 of their own nets crossed the channel into that notch,
# which overflowed (656 units after the global routing stage of run "mends, third build"), and
# their worst paths, from the local request table through the class arbiter, ran 70 um to them
# (-80.5 ps at SS on the global routes). at the tree their 115 gated branches took 337 BUFx16f
# there besides. they are moved into a box of the centre beside the class arbiter and the
# endpoint's pick, 20 um or more from the channels' mouths, after the placement: their placed arrangement is
# mapped onto the box, and a second pass of the placer over every cell, from where they stand
# (-skip_initial_place), then spreads what overlaps.
# an exclusive region (odb::dbRegion with a group) did not serve: the placer's top-level pass
# filled the box with other cells, and the region's own pass read a negative free area (GPL-0302,
# a density of -1.17) and did not converge. nor did a pass of the busy flags alone with every
# other cell fixed, which read a negative free area over the whole die (-0.23).
set busy_box {108.0 80.0 136.0 108.0}
# the second pass starts at a higher density penalty than the placer's own (8e-5), so that it
# spreads the overlaps near where they stand: from the same start, 2,308 of the flags stayed in
# the box in place of 1,195, on the third build's placement (a box 8 um lower and 4 um to the right)
set busy_spread_args {-init_density_penalty 0.01}

# the flags keep their placed arrangement: the middle 96% of their spread in each axis is mapped
# onto the box, and the outer cells onto its edges
proc busy_span {values} {
    set sorted [lsort -integer $values]
    set count [llength $sorted]
    return [list [lindex $sorted [expr {int(0.02 * $count)}]] [lindex $sorted [expr {int(0.98 * $count) - 1}]]]
}
proc busy_box_place {busy_box busy_spread_args place_density} {
    set block [ord::get_db_block]
    set busy_cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_endpoint/u_busy/* [$inst getName]]} {
            lappend busy_cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    lassign [lmap value $busy_box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set fill [expr {$area / (($x1 - $x0) * ($y1 - $y0) / pow([$block getDbUnitsPerMicron], 2))}]
    puts [format "busy flags: %d cells, %.1f um2, %.2f of the box %s" [llength $busy_cells] $area $fill $busy_box]
    if {![llength $busy_cells] || $fill > 0.8} {
        error "busy flags: [llength $busy_cells] cells fill [format %.2f $fill] of the box"
    }

    set xs {}
    set ys {}
    foreach inst $busy_cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [busy_span $xs] low_x high_x
    lassign [busy_span $ys] low_y high_y
    puts [format "busy flags: placed over x %.1f to %.1f, y %.1f to %.1f um" \
        [ord::dbu_to_microns $low_x] [ord::dbu_to_microns $high_x] [ord::dbu_to_microns $low_y] [ord::dbu_to_microns $high_y]]
    foreach inst $busy_cells {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set u [expr {min(1.0, max(0.0, double($x - $low_x) / max(1, $high_x - $low_x)))}]
        set v [expr {min(1.0, max(0.0, double($y - $low_y) / max(1, $high_y - $low_y)))}]
        $inst setLocation [expr {$x0 + round($u * ($x1 - $x0 - [$master getWidth]))}] \
            [expr {$y0 + round($v * ($y1 - $y0 - [$master getHeight]))}]
    }
    global_placement -skip_initial_place {*}$busy_spread_args -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

    set inside 0
    foreach inst $busy_cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr inside
        }
    }
    puts "busy flags: $inside of [llength $busy_cells] cells inside the box after the second pass"
}
set place_after {
    busy_box_place $busy_box $busy_spread_args $place_density
}
