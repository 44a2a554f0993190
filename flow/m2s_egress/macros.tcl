# Egress macros
# The data buffer's banks stand along the south edge, the even bank in the west half and the odd bank in the east
# half. A bank's two halves face each other with their pins across a 12 um channel that holds the bank's write and
# read logic. The SRAMs are not turned: their pins, 96 nm apart on M4, are reached by M4 wires along the tracks only
# on an upright edge. On a turned macro each pin needed a via from M5, and the M4 end-of-line rules between those
# vias held detailed routing at about 4,000 violations.
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]

set channel 12.0
set pair_width [expr {2 * 8.36 + $channel}]
foreach {bank x} [list even 10.0 odd [expr {$core_width - 10.0 - $pair_width}]] {
    set low [find_macro fakeregfile_64x64 "*u_data_buffer/u_${bank}_low/*"]
    place_on_grid $low $x 0.0 MY
    expect_pin_edge $low east
    align_pins_to_tracks $low

    set high [find_macro fakeregfile_64x64 "*u_data_buffer/u_${bank}_high/*"]
    place_on_grid $high [expr {[lindex [bbox_microns $low] 2] - [microns [$core xMin]] + $channel}] 0.0 R0
    expect_pin_edge $high west
    align_pins_to_tracks $high
}
