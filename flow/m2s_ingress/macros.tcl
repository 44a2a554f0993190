# Ingress macros
# The data buffer's eight SRAMs form a column on the west edge, mirrored so that their pins face the unpacker that
# writes them. The four header SRAMs stand at mid-height on the east edge, pins west towards the decoders, beside
# the scheduler that reads them.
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

# Header queues, RwD below Req, centred on the middle of the edge
set y [expr {($core_height - 4 * 16.8) / 2}]
set x [expr {floor(($core_width - 6.08) / 0.054) * 0.054}]
foreach queue {u_rwd_queue u_req_queue} {
    foreach half {low high} {
        set macro [find_macro fakeregfile_32x46 "*$queue/u_$half/*"]
        place_on_grid $macro $x $y R0
        expect_pin_edge $macro west
        align_pins_to_tracks $macro
        set y [expr {[lindex [bbox_microns $macro] 3] - [microns [$core yMin]]}]
    }
}
