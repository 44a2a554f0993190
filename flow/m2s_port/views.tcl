# Kit views for the top level's stages

set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {L SL}
set sram_masters {fakeregfile_64x64 fakeregfile_32x46}

# Liberty corner names by role
set corner_names {slow SS typical TT fast FF}

proc read_kit_lef {} {
    global platform flavours sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $sram_masters {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_kit_liberty {role} {
    global platform flavours sram_masters corner_names
    set corner [dict get $corner_names $role]
    foreach flavour $flavours {
        set vt [string map {SL SLVT L LVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        }
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib*]
    }
    # The SRAMs ship one typical view, used at every corner
    foreach macro $sram_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
