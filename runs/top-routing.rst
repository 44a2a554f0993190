top-routing
-----------

The top was routed again on the widened ingress (T7 and T8). Both runs used the ingress's views from its clock-tree
database and the routed egress's views, so their timing at the ingress's ports is an estimate. Their cells keep one
free site each side in detailed placement, since the earlier top route (T6) held most of its markers on M2 and M3 among
the spine's stations. That route had gone from 5,985 markers to 2,010 in two rounds, and, run on for eight more rounds
without a report, to 186.

In T7 the east strip ended 0.13 um beyond the VSS strap of its M7 period. Detailed routing stalled near 1,200 markers
after ten rounds, and 993 of its 1,124 markers lay within 0.5 um of the die's east edge, shorts and spacing between
the strap's via stack and the downstream ports' pin wires:

::

   violation type: Short | srcs: net:VSS net:dn0_data[8] | bbox = (194.3890, 24.0180) - (194.4550, 24.0240) on Layer M4

The strip now keeps 2 um beyond the straps, and the die is 196.47 um wide. In T8 detailed routing went from 6,122
markers to 1,679, 1,581, 454, 252, 182, 179, 116, 65, 26 and 16 in thirteen rounds, and then stayed between 8 and 14
up to its 27th round, where the rounds took 2 to 20 minutes each. What remained lay on M3 beside the spine's VSS via
stacks, spacing to signal wires on the next track, and on M6 at the ingress's east edge:

::

   violation type: Metal Spacing | srcs: net:VSS net:net1888 | bbox = (88.4880, 47.8070) - (88.5060, 47.8210) on Layer M3
   violation type: Short | srcs: net:csr_wdata[19] inst:u_ingress | bbox = (80.0530, 49.4720) - (80.0640, 49.5040) on Layer M6

The route had not ended when this was written, so the top has no routed database, GDS or sign-off run yet.
