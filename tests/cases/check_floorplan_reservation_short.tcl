# The top's settings with the bands 3.2 um wide, a third of each period but short of a third of the die's M7 tracks,
# since the die's last, partial period holds no band: check_floorplan must refuse them
source flow/m2s_port/settings.tcl
set reserved_width 3.2
