top-signoff
-----------

The first sign-off run of the top (S6) read T11's final database and GDS, with the partitions as their views and GDS
(the ingress from I4, the egress from E5). It passed 21 checks, LVS among them, and failed eight:

::

   FAIL  crossings    3 of 4 items passed
           fail unlisted/func: 104 crossings with no [[crossing]] entry: u_egress0.csr_rdata[9] (asynchronous) to u_csr_hub.response_data[9] (clk), ...
   FAIL  routing      5 of 6 items passed
           fail rules/Short/M6: 1 in routing/violations.txt: door_lane_data[511] and inst:u_ingress at 80.058 47.120 um
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.0544 % (at most 2), 42.4 mV at u_egress2 (139.444, 181.041)
           fail drop/VSS: 8.8506 % (at most 2), 62 mV at u_egress3 (139.444, 246.705)
   FAIL  drc          3 of 5 items passed
           fail rule/M5.AUX.3: 8712 of 'M5 may not bend' at (87.36, 44.80) in m2s_port, ...
           fail rule/V6.S.1-2-3: 2180 of 'Min. spacing between V6 : 45nm' at (87.40, 48.06) in m2s_port, ...
   FAIL  slack        26 of 30 items passed
           fail setup/func/SS: -0.018237 ns (at least 0), scan_in[35] to u_egress3/scan_in[1]
           fail output_setup/func/SS: -0.013718 ns (at least 0), u_egress3/scan_out[4] to scan_out[38]
           fail hold/func/FF: -0.00506 ns (at least 0), u_credit_merge/req_pending[3]$_SDFF_PN0_/QN to u_credit_merge/crd_req_count[0]$_SDFF_PN0_/SI
   FAIL  clocks       13 of 16 items passed
           fail slew/func/TT: 187.26 ps (at most 60), u_csr_hub/served_tag[1]$_SDFFE_PN0P_/CLK; 53 of 1313 pins over
           fail port_skew/func/FF/clk: 0.054739 ns (at most 0.05), u_credit_merge/crd_req_count[2]$_SDFF_PN0_/CLK
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 56 pins over; worst input628/Y 0.4802 ns (at most 0.32)
   FAIL  levels       1 of 2 items passed
           fail m2s_ingress: build/signoff/m2s_ingress/report.json says FAIL

The 104 crossings are the egress's read data bits 6 to 31, which its register map ties to zero, so its timing view
gives them no arc from ``clk``. They are now listed as static, and a run of the crossings check alone passes with that
entry. The routing short is the one that T12 removed. Each other miss stands in ``signoff/pending``.

Both DRC rules fail in the supply stacks from the M2 rails to the M7 straps over the top's rows. The bend comes from
the GDS merge, not from the stacks: the top's DEF and both partitions define a via named ``VIA45_1_2_58_58``, with an
M5 pad 82 nm wide at the top and 120 nm wide in the partitions, whose M5 straps are 0.12 um wide. The merge reads the
partitions' GDS into the layout streamed from the top's DEF and joins cells of one name, so every stack got both pads,
and their union bends. A GDS streamed from the same DEF without the partitions has one clean rectangle there. The V6
cuts of ``via6_7_544_36_1_2_66_66`` stand 34 nm apart, where the deck wants 45. A cut pitch of 0.078 um on the stack's
connection gives 46 nm and via names that no partition uses. On four windows of a pdngen-stage GDS (spine, south
strip, both port strips) the kit's deck then found neither rule, and no rule gained a marker. Each stack's M3 pad
grows from 80 to 106 nm. This change has not been placed or routed yet.

In S6 the drop is worst inside the northern egresses, at 6.1% and 8.9% against the top's 2%, where each egress alone
stays within its 1%. It has not been traced yet.

Its timing agrees with the final stage's own reports within 1 ps. Every setup miss at the top is a scan port in
``func``, where the specification's budgets do not apply and the SDC times them at ``clk`` with half a cycle each
side.

Flat timing (F1), on the same databases with each level's netlist and extracted parasitics, timed every register of
all six instances:

::

   session       setup WNS    setup TNS   hold WNS     hold TNS  unannotated
   func_slow       -181.40     -2018.81      23.20         0.00         0.0%
   func_fast         68.31         0.00     -10.32       -58.16         0.0%
   shift_slow       462.33         0.00      23.20         0.00         0.0%
   shift_fast       481.13         0.00     -10.32       -58.16         0.0%

The worst setup paths in ``func`` run from ``scan_in`` to the first flops of the northern egresses' chains (-181.4 ps
into ``u_egress3``, -103.2 ps into ``u_egress2``), which the views time only to the egress's pins. The functional
misses are inside the ingress, on its link FIFO's paths into the header skid (-44.6 ps), as in its own sign-off run.
Hold misses at FF are on inputs of ``u_egress2`` and ``u_egress3`` (-10.3 ps). The clock reaches the egresses'
registers 28 to 62 ps after the top's at SS, and the ingress's 70 ps after, so the skew across the levels is 300 ps at
SS and 201 ps at FF, latest late arrival against earliest early one.

The bump list in the top's sign-off configuration still held the first cut's outline (168 x 252 um), so no bump fed
the east column (x = 175 um) or the north row (y = 275 um) of the present die. With bumps over the whole die, a run
of the ir check alone on T12 read 4.65% on VDD and 4.48% on VSS, still worst inside ``u_egress2`` and ``u_egress3``.
The drop through the top's grid from M9 down to the partitions' M6 pins needs tracing.

The second sign-off run (S7) read T12 with the same configuration as S6 (the bump list not yet widened). Routing and
port skew pass there, and the crossings pass with the new entry. What remains:

::

   OPEN  slack        26 of 30 items passed
           fail setup/func/SS: -0.008357 ns (at least 0), scan_in[36] to u_egress3/scan_in[2]
           fail output_setup/func/SS: -0.010965 ns (at least 0), u_ingress/scan_out[10] to scan_out[14]
           fail hold/func/FF: -0.001015 ns (at least 0), u_credit_merge/enable_seen$_SDFF_PN0_/QN to u_credit_merge/rwd_pending[6]$_SDFF_PN0_/SI
   FAIL  clocks       14 of 17 items passed
           fail slew/func/TT: 184.25 ps (at most 60), u_csr_hub/served_tag[1]$_SDFFE_PN0P_/CLK; 55 of 1313 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 60 pins over; worst input625/Y 0.4702 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 6.0544 % (at most 2), 42.4 mV at u_egress2 (139.444, 181.041)
   OPEN  drc          3 of 5 items passed
           fail rule/M5.AUX.3: 8712 of 'M5 may not bend' at (87.36, 44.80) in m2s_port, ...
           fail rule/V6.S.1-2-3: 2180 of 'Min. spacing between V6 : 45nm' at (87.40, 43.74) in m2s_port, ...
   OPEN  levels       1 of 2 items passed
           fail m2s_ingress: build/signoff/m2s_ingress/report.json says FAIL
   SIGNOFF FAIL m2s_port (not signed off): 23 passed; failed: routing, clocks; open: ir, drc, slack, electrical, levels

Routing and clocks failed there only on the pending rows for the short and the port skew, which nothing failed
under any more, and both rows are gone. LVS passed in both runs. The DRC deck ran on 112 of the die's 560 windows in
each run.

Flat timing on T12 (F2):

::

   session       setup WNS    setup TNS   hold WNS     hold TNS  unannotated
   func_slow       -188.95     -2078.00      12.67         0.00         0.0%
   func_fast         48.58         0.00     -15.53       -38.19         0.0%
   shift_slow       461.40         0.00      12.67         0.00         0.0%
   shift_fast       480.59         0.00     -15.53       -38.19         0.0%

Its setup misses are the same scan inputs and the ingress's own paths. Its hold miss at FF is functional: the lane
type registers at ``u_egress2``'s inputs, by 15.5 ps, which the top's timing through the egress's view does not show.
