# Egress placement settings
set place_density 0.62
