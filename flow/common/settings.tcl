source flow/common/platform.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)

# defaults that a level's settings may replace
set top $level
set macro_masters {}
set synth_black_boxes {}
set extra_lefs {}
set extra_libs [dict create SS {} TT {} FF {}]
set synth_vts {LVT RVT}
set place_vts {LVT RVT SLVT}
set signal_layers M2-M6
set clock_layers M4-M6
set sdc ""
set outline_script ""
set floorplan_scripts {}
set pdn_script ""
set tap_distance 25
set macro_row_halo {1.08 1.08}
set place_density 0.60
set place_displacement {500 100}
set views_corners {}
set clock_outputs {}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 8
set clock_cluster_diameter 15
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 0
set hold_margin 15
set route_adjustments {M2-M7 0.25}
set route_iterations 64
set antenna_rounds 3
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set scan_excluded {}
set test_inputs {test_mode scan_en}
set fanout_buffer BUFx4_ASAP7_75t_L
set fanout_group 24
set accepted_unconstrained {}

source $::env(SETTINGS)
