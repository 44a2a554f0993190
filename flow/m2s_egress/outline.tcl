# Egress outline (um)
# First placement at a header queue depth of 10: 1,860 um2 of cells and taps (scan flops, repair and spares
# included) and 936 um2 of SRAMs (LEF). At 54% that needs 5,179 um2 of core. The height follows from the top's
# outline, 1.5 times as tall as wide (doc/plan.rst, Floorplan): 215 rows of 0.27 um, 58.05 um, leave 55.89 um of
# core, so the core is 92.66 um wide and the die 94.824 um (1,756 sites).
set die_width 94.824
set die_height 58.05
set core_margin 1.08
