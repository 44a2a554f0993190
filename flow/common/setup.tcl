# Kit views and settings shared by the partition stages

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set repository $::env(REPOSITORY)
set level_flow $repository/flow/$level

# Flavours: LVT gives the flops and clock buffers, SLVT is kept for critical paths
set flavours {L SL}
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}

proc read_views {} {
    global platform flavours macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_slow_liberty
}

proc read_slow_liberty {} {
    global platform flavours macro_masters
    foreach flavour $flavours {
        set vt [string map {L LVT SL SLVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

proc read_constraints {} {
    global level_flow level platform
    read_sdc $level_flow/$level.sdc
    source $platform/setRC.tcl
}

# Cells the repairs may not use; the scan flops stay free so that repair can size them
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* fakeregfile_*}
}

proc load_stage {name} {
    global level_dir
    read_views
    read_db $level_dir/$name.odb
    read_constraints
    set_flow_dont_use
}

proc save_stage {name} {
    global level_dir
    write_db $level_dir/$name.odb
}
