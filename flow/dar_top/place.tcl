# global placement of the top fills its free area to 0.88, where the settings give 0.80 to every
# stage's reports. the centre cannot hold the switch and the endpoint at a lower density, so the
# placer spills part of them into the notches, and every net between a notch and the centre
# passes an 11.3 um channel. one round of global routing on the global placement read 4,526 units
# of overflow at 0.80, 2,910 at 0.88 and 3,014 at 0.95, and the centre's nets to the northeast
# and northwest notches fell from 760 and 519 to 591 and 417 at 0.88 (runs/dar_top_route.rst).
set place_density 0.88

# the mouths of the two southern notches, the squares between the south partition's corners and
# its neighbours', carry every net between the local queues and the centre. the fourth pass filled
# the southwest mouth to 77% of its area, with 43 flops and 23 of the tree's BUFx16f, and its global
# routes kept their 4 units of overflow at that mouth's edges. no cell is placed in either mouth.
source flow/dar_top/query.tcl
set south [partition_on s]
set south_box [corners [$south getBBox]]
foreach side {w e} {
    set other [corners [[partition_on $side] getBBox]]
    set mouth {}
    foreach low {0 1} high {2 3} {
        # across the gap between the two where there is one, or else along their overlap
        set inner [expr {min([lindex $south_box $high], [lindex $other $high])}]
        set outer [expr {max([lindex $south_box $low], [lindex $other $low])}]
        lappend mouth [expr {min($inner, $outer)}] [expr {max($inner, $outer)}]
    }
    lassign $mouth x0 x1 y0 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
    puts [format "placement blockage over the %s mouth: %.2f %.2f %.2f %.2f um" s$side \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
