# the top's drive repair on the routes (flow/common/drive.tcl)
# the partitions were closed with a BUFx4 driving each input (their constraints), and the top's
# routed wires left 416 of the partitions' 713 driven input pins over 80 ps at SS in release 1.0,
# up to 358 ps (u_link_w/scan_in[2], from an input buffer BUFx2) and 328 ps (crossbar outputs
# from INVx1). Flat timing failed on those paths (setup -19.8 ps through cfg_enable into u_link_w,
# -16.2 ps from scan_in[14]) where the top, timed on the partitions' views, held +11.3 and +48.4 ps
set drive_block_masters dar_link_*
set drive_block_input_slew 80
# the registers that the partitions' outputs feed held +5.0 ps of hold at FF on the partitions'
# views in release 1.0, and flat timing gave the worst of them -0.04 ps (u_link_e's out_flit[18]
# into a crossbar skid register). With the partitions' arcs derated by 0.92 early in place of the
# SDC's 0.95, the views gave +0.1 ps on the same layout, so the hold repair reads them so
set drive_block_early_derate 0.92
