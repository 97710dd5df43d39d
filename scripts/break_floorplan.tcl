source flow/common/settings.tcl
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "4_gpl.odb"}]
file mkdir $build_dir/bad

# floorplan without its trace queue, far below the target utilization
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        odb::dbInst_destroy $inst
    }
}
write_db $build_dir/bad/2_floorplan.odb

# placed database with one fault of each kind
set placed [odb::dbDatabase_create]
odb::read_db $placed $build_dir/$stage_db
set block [[$placed getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst [lrange $macros 0 1] {
    $inst setPlacementStatus PLACED
}
[lindex $macros 0] setOrient R90
[lindex $macros 1] setLocation 0 0

set pin [lindex [[$block findBTerm lnk_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] 0 [$box xMax] [expr {[$box yMax] - [$box yMin]}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners

set pin [lindex [[$block findBTerm sw_tx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[$placed getTech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

odb::dbObstruction_destroy [lindex [$block getObstructions] 0]

odb::dbInst_create $block [$placed findMaster DFFHQNx1_ASAP7_75t_L] unscanned_flop

# every second cell on its slvt twin
set seen 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[incr seen] % 2} continue
    if {[regsub {_(L|R)$} [$master getName] _SL twin]} {
        $inst swapMaster [$placed findMaster $twin]
    }
}

odb::write_db $placed $build_dir/bad/$stage_db
