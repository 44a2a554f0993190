# Egress macros
# The data buffer's even bank lies along the south edge and its odd bank along the north edge, each bank's two
# halves side by side, turned so that their pins face the arbiter and slot mux in the band between them.
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

foreach bank {even odd} {
    set x [expr {($core_width - 2 * 28.0) / 2}]
    foreach half {low high} {
        set macro [find_macro fakeregfile_64x64 "*u_data_buffer/u_${bank}_$half/*"]
        if {$bank eq "even"} {
            place_on_grid $macro $x 0.0 R270
            expect_pin_edge $macro north
            align_pins_to_tracks $macro
        } else {
            place_on_grid $macro $x [expr {floor(($core_height - 8.36) / 0.27) * 0.27}] R90
            expect_pin_edge $macro south
            align_pins_to_tracks $macro
        }
        set x [expr {[lindex [bbox_microns $macro] 2] - [microns [$core xMin]]}]
    }
}
