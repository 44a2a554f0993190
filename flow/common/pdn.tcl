# Power grid: M1 rails, M2 follow-pins, M5 and M6 straps, supply pins on M6 for the top to reach from M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply stripes run along M4 in the macro's own x direction. Upright or mirrored, the macro gets M5 straps
# that cross them and meet the core's M6 straps above. Turned by 90 degrees, the stripes run upright and the
# core's M6 straps cross them, joined by stacked vias. Straps of the macro's own on M6 would cut the core's M5
# straps over it and leave the macro's grid floating.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid macro_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid macro_upright -layers {M4 M5}
add_pdn_connect -grid macro_upright -layers {M5 M6}

define_pdn_grid -name macro_turned -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0}
add_pdn_connect -grid macro_turned -layers {M4 M6}

pdngen
