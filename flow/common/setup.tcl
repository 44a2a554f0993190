# Kit views and settings shared by the partition stages

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set repository $::env(REPOSITORY)
set level_flow $repository/flow/$level

# Flavours: LVT gives the flops and clock buffers, SLVT is kept for critical paths
set flavours {L SL}
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}

# Liberty corners by role. Stages up to placement time the slow corner alone; from the clock tree on, the slow
# and fast corners are loaded together so that the repairs see both.
set corner_names {slow SS typical TT fast FF}

proc read_views {{roles slow}} {
    global platform flavours macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    if {[llength $roles] > 1} {
        define_corners {*}$roles
        foreach role $roles {
            read_corner_liberty $role -corner $role
        }
    } else {
        read_corner_liberty $roles
    }
}

# The SRAMs ship one typical view, which serves every corner
proc read_corner_liberty {role args} {
    global platform flavours macro_masters corner_names
    set corner [dict get $corner_names $role]
    foreach flavour $flavours {
        set vt [string map {SL SLVT L LVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
    }
    foreach macro $macro_masters {
        read_liberty {*}$args $platform/lib/NLDM/$macro.lib
    }
}

# After the tree, parasitics are estimated ahead of the SDC, because its port budgets pick the register nearest the
# mean clock arrival as they are read.
proc read_constraints {} {
    global level_flow level platform
    source $platform/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, where the tree's trunks on M5 have 19
    set_wire_rc -clock -layer M5
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_sdc $level_flow/$level.sdc
}

# Cells the repairs may not use; the scan flops stay free so that repair can size them
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* fakeregfile_*}
}

# Hold repair may use the delay cells (HB*xp67), which the kit's *xp* ban also takes. Each gives the delay of several
# buffers, where plain buffers took 1,800 cells in the egress and 8,300 in the ingress. Other repairs keep away from
# them.
proc repair_hold {args} {
    set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
    unset_dont_use $delay_cells
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
}

# Once the tree is built, the port budgets count from the registers' mean clock arrival
proc load_stage {name {roles slow} {clock_tree_built 0}} {
    global level_dir
    read_views $roles
    read_db $level_dir/$name.odb
    set ::clock_tree_built $clock_tree_built
    read_constraints
    if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_flow_dont_use
}

proc save_stage {name} {
    global level_dir
    if {[info exists ::parasitics_extracted]} {
        error "stage $name saved after extraction in the same session"
    }
    write_db $level_dir/$name.odb
}

# Supplies of new cells. Spare cells are dont_touch, which global_connect skips, so they are freed for it.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}
