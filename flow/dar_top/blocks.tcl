source flow/dar_top/query.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set side [ord::dbu_to_microns [$die xMax]]

# tapcell leaves rows under a placement blockage, and under a block where two halos meet, so rows are cut
# back from each box (x0 y0 x1 y1 in dbu) here
proc cut_rows_around {box} {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $box_y0 || [$bounds yMin] >= $box_y1} continue
        if {[$bounds xMax] <= $box_x0 || [$bounds xMin] >= $box_x1} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set pitch [$row getSpacing]
        set y [$bounds yMin]
        set x0 [$bounds xMin]
        set x1 [$bounds xMax]
        odb::dbRow_destroy $row
        set sites [expr {($box_x0 - $x0) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $sites $pitch
        }
        set start [expr {$x0 + (($box_x1 - $x0 + $pitch - 1) / $pitch) * $pitch}]
        set sites [expr {($x1 - $start) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $sites $pitch
        }
    }
}

proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# partitions by the side their link pins face
set ns_master [[ord::get_db] findMaster dar_link_ns]
set length [ord::dbu_to_microns [$ns_master getWidth]]
set depth [ord::dbu_to_microns [$ns_master getHeight]]
# place_macro rounds a block up onto the 48 nm grid of the M4 and M5 tracks, so the blocks on the north and east
# edges are asked for one step inside the die
set outer [expr {$side - $depth - 0.048}]
place_block [partition_on n] $notch $outer R0
place_block [partition_on e] $outer [expr {$side - $notch - $length}] R0
place_block [partition_on s] [expr {$side - $notch - $length}] 0 R180
place_block [partition_on w] 0 $notch R180

# partitions' closed M6 as routing blockages
# each abstract gives the closed spans of its banded layer in the property routing_blockages, and
# not as obstructions, which the global router would also copy onto M7
foreach inst [concat [instances_of dar_link_ns] [instances_of dar_link_ew]] {
    set property [odb::dbStringProperty_find [$inst getMaster] routing_blockages]
    if {$property eq "NULL"} {
        error "the abstract of [[$inst getMaster] getName] has no routing_blockages property"
    }
    lassign [corners [$inst getBBox]] inst_x0 inst_y0 inst_x1 inst_y1
    foreach {layer x0 y0 x1 y1} [$property getValue] {
        lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
        switch [$inst getOrient] {
            R0 { set box [list [expr {$inst_x0 + $x0}] [expr {$inst_y0 + $y0}] [expr {$inst_x0 + $x1}] [expr {$inst_y0 + $y1}]] }
            R180 { set box [list [expr {$inst_x1 - $x1}] [expr {$inst_y1 - $y1}] [expr {$inst_x1 - $x0}] [expr {$inst_y1 - $y0}]] }
            MX { set box [list [expr {$inst_x0 + $x0}] [expr {$inst_y1 - $y1}] [expr {$inst_x0 + $x1}] [expr {$inst_y1 - $y0}]] }
            MY { set box [list [expr {$inst_x1 - $x1}] [expr {$inst_y0 + $y0}] [expr {$inst_x1 - $x0}] [expr {$inst_y0 + $y1}]] }
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    }
}

# pll in the northwest notch, pins facing south
set pll [lindex [instances_of dar_pll] 0]
set pll_master [$pll getMaster]
set pll_width [ord::dbu_to_microns [$pll_master getWidth]]
set pll_height [ord::dbu_to_microns [$pll_master getHeight]]
set pll_x [expr {round($pll_margin / 0.064) * 0.064}]
set pll_y [expr {$side - $pll_margin - $pll_height}]
place_block $pll $pll_x $pll_y R0

# the keep-out holds no cell and no wire below M7
set keepout [list \
    [ord::microns_to_dbu [expr {$pll_x - $pll_keepout}]] \
    [ord::microns_to_dbu [expr {$pll_y - $pll_keepout}]] \
    [ord::microns_to_dbu [expr {$pll_x + $pll_width + $pll_keepout}]] \
    [ord::microns_to_dbu [expr {$pll_y + $pll_height + $pll_keepout}]]]
odb::dbBlockage_create $block {*}$keepout
foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout
}

# local trace queue in the southwest notch, under the west partition, pins facing east towards the centre
# both queues stand half a micron below their partition, which place_macro's upward rounding cannot close
set x 1.08
foreach inst [instances_of fakeregfile_128x64] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_block $inst $x [expr {$notch - 0.54 - $height}] MY
    set x [expr {$x + $width + $macro_channel}]
}

# local control queue in the southeast notch, under the east partition, pins facing west towards the centre
set x [expr {$side - 1.08}]
foreach inst [instances_of fakeregfile_64x64] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$x - $width}]
    place_block $inst $x [expr {$side - $notch - $length - 0.54 - $height}] R0
    set x [expr {$x - $macro_channel}]
}

# rows
cut_rows_around $keepout
set halo [ord::microns_to_dbu [lindex $macro_row_halo 0]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    cut_rows_around [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
