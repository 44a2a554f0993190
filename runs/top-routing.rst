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

T8 was stopped at its 27th round.

The M3 markers stood beside the VSS strap's via stacks in the spine, where the stations' flops lie under the strap.
The stacks from the M2 rails up to M7 had M3 pads 0.52 um wide every 0.54 um, across 15 M3 tracks, and the markers
came from the scan enable's pins under them. Each stack now has two cuts a row and is 0.1 um wide. The M6 short came
from a via just outside the ingress's east edge, whose M6 enclosure reached 11 nm into the ingress's M6 obstruction. The
first M5 track outside each side edge of a partition lies 12 nm from it, and a strip 0.1 um wide on M5 now keeps
the router off it.

T9 was the first top route on both partitions' final views, with both changes. Global routing had no overflow.
Detailed routing went from 5,155 markers to 1,041, 1,042, 68, 19, 14 and 1 in its seventh round, and kept that one
to the 17th, a short on M6 at the ingress's east edge again:

::

   violation type: Short | srcs: net:door_lane_data[511] inst:u_ingress | bbox = (80.0530, 43.5840) - (80.0640, 43.6160) on Layer M6

T10 put the same strip on M6 as well and had 16,842, 11,938 and 11,791 markers in its first three rounds, so it was
stopped. Some of the ingress's lane pins are on M6 and end at its edge (``door0_lane_data[511]`` from 79.872 to 80.064
um), and a strip there takes their access.

T11 kept the strip on M5 only, capped detailed routing at 20 rounds, and then routed the nets of any marker left
again on their guides, up to three times. It matched T9 through the 20th round. Each reroute of ``door_lane_data[511]``
went from 7, 8 and 9 markers back to 2, 3 and 4, all on the same spot. That short comes from the M7 side: the M7 track
at 80.080 um lies 16 nm beyond the edge, and VIA67's M6 enclosure reaches 27 nm from its centre. T11 is the top's
routed database, with these 4 markers at one spot, and its GDS and sign-off run (S6) come from it.

The final stage stopped at sign-off's first read of the netlist:

::

   ERROR: Cannot add cell `\clkdelay_aclk_0' because a signal with the same name was already created

The tree's delay buffers and their output nets shared names. The final stage now renames such nets (30) and extracts
the parasitics again under the new names. The route stage's own reports had read its parasitics through the clashing
names, and they gave clock latencies up to 56 ps off, so their figures (setup -73.9 ps at SS, hold -29.2 ps at FF
with -14.8 ns of TNS) are not used. T11, extracted again in the final stage:

::

   cells 13113 (LVT 11091, SLVT 2022 = 15.4%)
   utilization of the rows 18.0%
   hold buffers 1818
   mode func, slow corner: setup WNS -17.6 ps, TNS -40.4 ps; hold WNS 4.3 ps, TNS 0.0 ps
   mode func, fast corner: setup WNS 110.4 ps, TNS 0.0 ps; hold WNS -5.1 ps, TNS -9.4 ps
   mode shift, slow corner: setup WNS 462.3 ps, TNS 0.0 ps; hold WNS 10.7 ps, TNS 0.0 ps
   mode shift, fast corner: setup WNS 481.1 ps, TNS 0.0 ps; hold WNS -5.1 ps, TNS -6.3 ps

The setup misses are the scan ports of the northern egress in ``func``, whose wires run more than 200 um from the
south edge with one port buffer each. The same wires leave 56 pins above the slew limit at SS (worst 480 ps on the
buffer of ``scan_in[39]``), as do outputs of the register hub. The setup repair at global route could not mend
``scan_out[14]`` either: the ingress's view gives ``scan_out[10]`` 650 ps from its clock and 60 fF of pin capacitance,
since the buffer that drives that pin stands at (41, 199) um inside the ingress, 230 um from it.

T12 put the strip on M7 as well as M5, and routed clock nets on M4 to M7 (in T11, 3,100 um of the clock's 5,070 um
of wire lay on M2 and M3, while the tree had been built and repaired with its wires estimated on M5). Detailed
routing went from 4,864 markers to 1,134, 952, 37, 13, 13, 1 and none in its eighth round. The clock's wire on M2 and
M3 fell to 1,930 um, since pin access and short hops still use them. T12 is the flow as it now stands.
