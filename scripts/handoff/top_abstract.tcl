# Abstract of the routed top, with the M7 reservation left open for the chip's buses (openroad, with SOURCE,
# RESERVATION and OUTPUT set)
source $::env(REPOSITORY)/flow/m2s_port/settings.tcl
set source $::env(SOURCE)
set reservation $::env(RESERVATION)
set output $::env(OUTPUT)

read_db $source.odb
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set reserved [$tech findLayer $reserved_layer]

# Bands as the floorplan left them in the database, full height
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
    error "handoff: $source.odb has no $reserved_layer reservation"
}

# The reservation view must give the same units, die and bands
set channel [open $reservation]
set text [read $channel]
close $channel
set units [$tech getDbUnitsPerMicron]
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> view_units] || $view_units != $units} {
    error "handoff: $reservation is not in $units units a micron"
}
set die_corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1] ||
    [list $x0 $y0 $x1 $y1] ne $die_corners} {
    error "handoff: the die in $reservation differs from the database's ($die_corners)"
}
set view_bands {}
set blockage {LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
foreach {-> layer x0 y0 x1 y1} [regexp -all -inline $blockage $text] {
    if {$layer ne $reserved_layer || $y0 != [$die yMin] || $y1 != [$die yMax]} {
        error "handoff: $reservation has a blockage other than a full-height $reserved_layer band"
    }
    lappend view_bands [list $x0 $x1]
}
if {[lsort -integer -index 0 $view_bands] ne $bands} {
    error "handoff: the bands in $reservation differ from the database's"
}
puts "handoff: [llength $bands] $reserved_layer bands in $reservation match the database"

# Obstructions
# The chip's router sees M1 to M6 taken over the whole die and M7 taken between the bands. The bands' own
# obstructions come out, or the abstract would close them to the buses that they are kept for. M8 and M9 keep the
# drawn supply mesh.
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level < [$reserved getRoutingLevel]} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
set west [$die xMin]
foreach band $bands {
    if {[lindex $band 0] > $west} {
        odb::dbObstruction_create $block $reserved $west [$die yMin] [lindex $band 0] [$die yMax]
    }
    set west [lindex $band 1]
}
if {$west < [$die xMax]} {
    odb::dbObstruction_create $block $reserved $west [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef $output
if {![file exists $output] || [file size $output] == 0} {
    error "handoff: $output was not written"
}
