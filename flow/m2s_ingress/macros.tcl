# Ingress macros
# The data buffer's eight SRAMs form a column on the west edge, mirrored so that their pins face the unpacker that
# writes them. The four header SRAMs stand in a row along the north edge, above the column.
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

# Data column, slot banks 0 to 3 from the south
set y 0.0
foreach bank {0 1 2 3} {
    foreach half {low high} {
        set macro [find_macro fakeregfile_64x64 "*u_data_buffer/g_bank\\\[$bank\\\].u_$half/*"]
        place_on_grid $macro 0.0 $y MY
        expect_pin_edge $macro east
        align_pins_to_tracks $macro
        set y [expr {[lindex [bbox_microns $macro] 3] - [microns [$core yMin]]}]
    }
}

# Header queues along the north edge, RwD west of Req
# Each queue's two halves face each other across a 12 um channel that holds the queue's entry flags and SRAM
# ports, as in the egress banks. At mid-height on the east edge the queues covered the second and third lane doors:
# those lanes had to cross them on M6 alone, and global routing held overflow beside them.
set channel 12.0
set pair_gap 6.0
set row_height 0.27
set y [expr {floor(($core_height - 16.8) / $row_height) * $row_height}]
set x 8.0
foreach queue {u_rwd_queue u_req_queue} {
    set low [find_macro fakeregfile_32x46 "*$queue/u_low/*"]
    place_on_grid $low $x $y MY
    expect_pin_edge $low east
    align_pins_to_tracks $low

    set high [find_macro fakeregfile_32x46 "*$queue/u_high/*"]
    place_on_grid $high [expr {[lindex [bbox_microns $low] 2] - [microns [$core xMin]] + $channel}] $y R0
    expect_pin_edge $high west
    align_pins_to_tracks $high
    set x [expr {[lindex [bbox_microns $high] 2] - [microns [$core xMin]] + $pair_gap}]
}
