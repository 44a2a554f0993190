# Egress spares, about 1% of the cells, by the arbiter for the late change to the grant rule
add_spare_cells "u_arbiter/*" 0.01
