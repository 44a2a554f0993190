# Ingress outline (um)
# First placement: 6,869 um2 of cells and taps (scan flops and repair included) and 2,281 um2 of SRAMs (LEF).
# At 52% that needs 17,596 um2 of core. The height matches the egress stack, four egresses of 58.05 um with
# three 8 um channels, 256.2 um, rounded up to 949 rows (256.23 um). That leaves 254.07 um of core, so the core is
# 69.26 um wide and the die 71.442 um (1,323 sites).
set die_width 71.442
set die_height 256.23
set core_margin 1.08
