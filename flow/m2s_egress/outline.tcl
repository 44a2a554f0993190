# Egress outline (um)
# First placement: 1,709 um2 of cells and taps (scan flops, repair and spares included) and 936 um2 of SRAMs (LEF).
# At 54% that needs 4,899 um2 of core. At the planned 108 um width (105.84 um of core) that is 172 rows of 0.27 um,
# 46.44 um.
set die_width 108.0
set die_height 48.6
set core_margin 1.08
