# Ingress outline (um)
# After the clock tree the ingress holds 7,450 um2 of cells (hold buffers included), 2,281 um2 of SRAMs and 96 um2 of
# taps. At 52% that needs 18,900 um2 of core. The height matches the egress stack, four egresses of 58.05 um with
# three 8 um channels, 256.2 um, rounded up to 949 rows (256.23 um). That leaves 254.07 um of core, so the core is
# 73.87 um wide and the die 76.032 um (1,408 sites). Sized for placement alone (71.442 um wide), the ingress held
# global-route overflow on M3 and M5 across its middle, where all its vertical traffic crosses.
set die_width 76.032
set die_height 256.23
set core_margin 1.08
