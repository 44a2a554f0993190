# Scan flop swap: every flop but a sync_2ff wrapper's stages becomes its SDFH twin
source $::env(REPOSITORY)/flow/common/setup.tcl

read_views
read_verilog $level_dir/1_synth.v
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

# Instance paths of the synchroniser wrappers, from the hierarchical netlist
proc synchroniser_paths {netlist top} {
    set children [dict create]
    set channel [open $netlist r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^module\s+(\\\S+|[^\s(]+)} $line -> module]} {
            set module [string trimleft $module \\]
            dict set children $module {}
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> type instance]} {
            dict lappend children $module [list [string trimleft $type \\] [string trimleft $instance \\]]
        }
    }
    close $channel
    set found {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry module path
        foreach child [dict get $children $module] {
            lassign $child type instance
            if {![dict exists $children $type]} continue
            set child_path [string trimleft "$path/$instance" /]
            if {[regexp {^sync_2ff(\$|$)} $type]} {
                lappend found $child_path
            } else {
                lappend pending [list $type $child_path]
            }
        }
    }
    return $found
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set synchronisers [synchroniser_paths $level_dir/1_synth.v $level]
puts "scan: [llength $synchronisers] synchroniser wrappers kept out of the chains"

# Scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan: $level has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Swap
set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^ICG} $master_name] || [$master isBlock]} continue
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} continue
    set name [plain_name $inst]
    set synchroniser 0
    foreach path $synchronisers {
        if {[string first "$path/" $name] == 0} {
            set synchroniser 1
        }
    }
    if {$synchroniser} {
        incr kept
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
        lappend refused "$name ($master_name)"
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        lappend refused "$name ($master_name)"
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set original [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${original}_scan"]
    odb::dbInst_destroy $inst
    $scan_flop rename $original
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    # The chains are stitched by location after placement. Until then SI takes the flop's own D, so the flop
    # behaves alike with scan_en high or low, and the stitching only moves SI pins.
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $refused]} {
    error "scan: no scan twin for [llength $refused] flops: [lrange $refused 0 9]"
}
puts "scan: $swapped flops swapped, $kept synchroniser stages kept"

save_stage 2_scan
