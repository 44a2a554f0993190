# Layout picture of a saved stage, cells and macros without the power grid
source $::env(REPOSITORY)/flow/common/setup.tcl
read_db $level_dir/$::env(STAGE).odb
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $level_dir/$level.png
