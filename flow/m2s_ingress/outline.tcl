# Ingress outline (um)
# First synthesis: 5,977 um2 of cells and 2,281 um2 of SRAMs (LEF). With 10% for scan and repair, 8,856 um2 at 52%
# needs 17,031 um2 of core. At the planned 232 um height (229.84 um of core) that is 74.1 um of core width.
set die_width 76.32
set die_height 232.0
set core_margin 1.08
