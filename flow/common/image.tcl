# Layout picture of a saved stage, cells and macros without the power grid, 700 pixels on its long side
source $::env(REPOSITORY)/flow/common/setup.tcl
read_db $level_dir/$::env(STAGE).odb
set die [[ord::get_db_block] getDieArea]
set long_side [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]

# The viewer leaves out cells that come out smaller than a few pixels, so the picture is drawn large and reduced
set drawing $level_dir/$level.large.png
save_image -resolution [expr {$long_side / 2100.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $drawing
exec convert $drawing -resize 700x700 -colors 64 $level_dir/$level.png
file delete $drawing
