# bounds of the drive repair (flow/common/drive.tcl), with the level's own (DRIVE)
# a pin over Liberty's slew limit is brought to this slew, ps, at every corner
set drive_limit_slew 300
# input pins of these hardened blocks are brought to drive_block_input_slew, ps, at every corner
set drive_block_masters {}
set drive_block_input_slew 1e6
# the early derate of those blocks' delay arcs, in place of the SDC's, for a hold repair to the
# margin (empty: no such repair)
set drive_block_early_derate {}
# buffers that a repair may add to split the loads of a driver at the largest size of its family,
# and the buffer it adds where that driver is no buffer itself
set drive_split_limit 8
set drive_split_buffer BUFx10_ASAP7_75t_L
# routing sessions, each after one that stopped on pins without an access point (DRT-1231)
set drive_route_tries 6
if {[info exists ::env(DRIVE)] && $::env(DRIVE) ne ""} {
    source $::env(DRIVE)
}
