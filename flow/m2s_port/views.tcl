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

proc read_kit_liberty {role args} {
    global platform flavours sram_masters corner_names
    set corner [dict get $corner_names $role]
    foreach flavour $flavours {
        set vt [string map {SL SLVT L LVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        }
        read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib*]
    }
    # The SRAMs ship one typical view, used at every corner
    foreach macro $sram_masters {
        read_liberty {*}$args $platform/lib/NLDM/$macro.lib
    }
}

# Kit and partition timing views at one or more corners
proc read_top_liberty {views roles} {
    if {[llength $roles] > 1} {
        define_corners {*}$roles
        foreach role $roles {
            read_kit_liberty $role -corner $role
            foreach partition {m2s_ingress m2s_egress} {
                read_liberty -corner $role $views/${partition}_$role.lib
            }
        }
    } else {
        read_kit_liberty $roles
        foreach partition {m2s_ingress m2s_egress} {
            read_liberty $views/${partition}_$roles.lib
        }
    }
}

# A saved stage of the top with its constraints. Once the tree is built, parasitics are estimated ahead of the SDC,
# because its port budgets pick the register nearest the mean clock arrival as they are read.
proc load_top_stage {stage_dir views name {roles slow} {clock_tree_built 0}} {
    global platform
    read_top_liberty $views $roles
    read_db $stage_dir/$name.odb
    set_top_padding
    read_top_constraints $clock_tree_built
}

# One free site each side of every cell in detailed placement
# The spine's stations sit at about half density under the lanes that cross it, and their M2 and M3 pin access held
# most of the detailed route's markers there.
proc set_top_padding {} {
    set_placement_padding -global -left 1 -right 1
}

proc read_top_constraints {clock_tree_built {parasitics placement}} {
    global platform
    source $platform/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, where the tree's trunks on M5 have 19
    set_wire_rc -clock -layer M5
    set ::clock_tree_built $clock_tree_built
    if {$clock_tree_built} {
        estimate_parasitics -$parasitics
    }
    read_sdc $::env(REPOSITORY)/flow/m2s_port/m2s_port.sdc
    if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
}
