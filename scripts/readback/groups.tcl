# Port groups of each level, as {name direction patterns} by mode
# The top's raw resets are left out, because their bound ignores clock latency and the view folds the latency into
# every check arc. The test controls are constant in both modes.

set port_groups {
    m2s_port {
        func {
            {lnk in lnk_*} {lnk_credit out lnk_credit} {crd out crd_*}
            {dn0 in dn0_*} {dn0 out dn0_*} {dn1 in dn1_*} {dn1 out dn1_*}
            {dn2 in dn2_*} {dn2 out dn2_*} {dn3 in dn3_*} {dn3 out dn3_*}
            {axi in axi_*} {axi out axi_*} {scan in scan_in*} {scan out scan_out*}
        }
        shift {
            {scan in scan_in*} {scan out scan_out*}
        }
    }
    m2s_egress {
        func {
            {in in in_*} {crd out crd_*} {dn in dn_*} {dn out dn_*}
            {csr in {csr_* port_enable}} {csr out csr_*} {reset in rst_sync_n}
            {scan in scan_in*} {scan out scan_out*}
        }
        shift {
            {scan in scan_in*} {scan out scan_out*}
        }
    }
}

# Ports of one group, empty when none matches
proc group_ports {direction patterns} {
    set direction [dict get {in input out output} $direction]
    return [get_ports -quiet $patterns -filter "direction == $direction"]
}

# Worst setup (max) or hold (min) slack of the paths from or to the ports, in ps, with the path's ends
proc group_worst {ports direction side} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {none - -}
    }
    return [list [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# One line a group and check: group direction check slack startpoint endpoint
proc write_groups {level mode path} {
    global port_groups
    set channel [open $path w]
    puts $channel "group direction check slack_ps ports startpoint endpoint"
    foreach group [dict get $port_groups $level $mode] {
        lassign $group name direction patterns
        set ports [group_ports $direction $patterns]
        foreach {check side} {setup max hold min} {
            if {![llength $ports]} {
                puts $channel "$name $direction $check noports 0 - -"
                continue
            }
            lassign [group_worst $ports $direction $side] slack start end
            puts $channel "$name $direction $check $slack [llength $ports] $start $end"
        }
    }
    close $channel
}
