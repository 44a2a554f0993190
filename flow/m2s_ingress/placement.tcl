# Ingress placement settings
set place_density 0.60
