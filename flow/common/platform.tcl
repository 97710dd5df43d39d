set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold flavours
set vt_tag [dict create LVT L RVT R SLVT SL]

proc cell_lefs {vts} {
    global platform_dir vt_tag
    set files {}
    foreach vt $vts {
        lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

proc cell_libs {corner vts} {
    global platform_dir
    set dir $platform_dir/lib/NLDM
    set files {}
    foreach vt $vts {
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# kit macros, typical view only
proc macro_lef {name} {
    return $::platform_dir/lef/$name.lef
}
proc macro_lib {name} {
    return $::platform_dir/lib/NLDM/$name.lib
}

# cells kept out of mapping and repair
# flops without a scan twin are barred so that every register maps to DFFHQN, which
# the scan stage swaps for SDFH, and scan flops stay free for repair after the swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICG*}
set dont_use_synth [concat $dont_use SDF*]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# supply and layers
set corner_voltage [dict create SS 0.63 TT 0.70 FF 0.77]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
