closure
-------

These runs follow the outline's move into the locked limits. Each partition was given the height that its die-area
ceiling allows at an unchanged or smaller width, the east port strip shrank to 4 um and the die's width stopped at
whole M7 periods. The flow changed with it at the causes that the first full pass had shown: the clock trees' leaves,
long wires on one buffer, and scan ports with long wires behind them.

The outline at its ceilings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ceilings (20,350 um2 for the ingress, 5,800 for the egress, 56,400 for the top) and the ratio of 1.45 to 1.55 left
little choice. An egress 90 um wide and 57.5 um tall would give the shape, but its 4,861 um2 of core would hold the
freeze's cells at 59%. Instead the egress narrowed to 92.72 um, so that the egresses' east edge plus a 4 um strip ends
before the twentieth M7 band (188.8 um), and grew to 61.29 um. The ingress kept the 76.03 um at which it routed and took
267.57 um of height. The die is 188.75 x 289.44 um, 1.53 times as tall as wide, 54,632 um2.

.. list-table::
   :header-rows: 1

   * - level
     - freeze (um)
     - now (um)
     - die area (um2)
     - ceiling (um2)
   * - ``m2s_egress``
     - 94.82 x 58.05
     - 92.72 x 61.29
     - 5,683
     - 5,800
   * - ``m2s_ingress``
     - 76.03 x 256.23
     - 76.03 x 267.57
     - 20,344
     - 20,350
   * - ``m2s_port``
     - 196.47 x 276.48 (1.41)
     - 188.75 x 289.44 (1.53)
     - 54,632
     - 56,400

The top's floorplan first failed in the power grid, since the ingress, 1.6 um shorter than the stack, left a strip of
rows 0.87 um tall above its halo::

   [WARNING PDN-0178] Remaining channel (0.7280, 288.6100) - (87.6720, 289.4490) on M7 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The ingress now stands flush with the stack's top. Its lane doors, placed for a foot at 20 um, lie 1.59 um above the
egresses' input pins, which the crossbar stations take up.

Egress (E6, E7, S8, S9)
~~~~~~~~~~~~~~~~~~~~~~~~

E6 was the reshaped egress with the new clock leaf bounds (20 sinks within 30 um, unbalance ratio 0.8), wires cut at
100 um in every repair and buffers at every scan port. It routed with no marker and S8 failed only in clock slew::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 64.981 ps (at most 60), u_arbiter/dn_slot_type[2]$_SDFF_PN0_/CLK; 4 of 3059 pins over

The leaf net ``clknet_4_10__leaf_clk_regs`` of the tree builder's last level drove four output registers from a buffer at
(48.1, 12.2) um, up to 39 um away. The clustering bounds apply to sink clusters, not to that level, and the builder's
own repair works to Liberty's 320 ps. The tree stage now cuts clock wires at 30 um (``repair_clock_nets``), which put 5
buffers on 4 nets in E7. S9 on E7 gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - E5 (S3)
     - E6 (S8)
     - E7 (S9)
   * - setup WNS at SS
     - +105.9 ps
     - +115.9 ps
     - +120.3 ps
   * - hold WNS at FF
     - +7.9 ps
     - +5.4 ps
     - +3.8 ps
   * - hold buffers
     - 835
     - 743
     - 637
   * - utilization, routed
     - 55.7%
     - 54.2%
     - 54.0%
   * - clock slew at TT
     - passes
     - 65.0 ps
     - 57.5 ps
   * - port skew at SS
     - passes
     - passes
     - 43.5 ps
   * - IR drop (own, of 1%)
     - passes
     - passes
     - 0.88%
   * - verdict
     - PASS
     - FAIL (clocks)
     - PASS

The egress's scan chains flush on E7's final database (``make scan-shift-m2s_egress SCAN_STAGE=8_final``: 6 chains,
1,084 shift edges, 0 failed).

Ingress (I6 to I10)
~~~~~~~~~~~~~~~~~~~

The ingress took five runs from its clock tree on. Its placement (47.4% at 4_place, against I4's 49.0% on a core 4.5%
smaller) and stitching were the same in all of them.

.. list-table::
   :header-rows: 1

   * - run
     - change from the run before
     - tree stage
     - global route
   * - I6
     - new outline, leaf bounds, wire cut at 100 um, scan port buffers
     - setup +10.7 ps, 3,679 hold buffers (I4: +10.2 ps, 2,477)
     - stopped after 50 minutes in overflow, clock on M4 to M6
   * - I7
     - clock wires estimated at the routed layer mix (31.2 ohm/um), clock wires cut at 30 um, clock on M2 to M6
     - setup -62.2 ps, 3,832 hold buffers
     - stopped in overflow
   * - I8
     - clock estimated on M5 again, no wider root wires
     - setup -61.8 ps, 4,126 hold buffers, 360 clock buffers from the wire cut
     - stopped at once
   * - I9
     - no clock wire cut in the ingress
     - as I6
     - failed with 2,469 gcells of overflow
   * - I10
     - M3 and M5 keep a tenth in reserve in the middle rows only (region adjustment)
     - as I6
     - failed: the router counted four times M3's resources and ended with 41,440 gcells over
   * - I11
     - M3 and M5 keep 15% in reserve everywhere, in place of 20%
     - as I6
     - no overflow, 786 mm of wire, M3 at 69.7% and M5 at 55.3%

I6 and I7 spent most of their global route in rounds of 30 iterations, each ending by taking the double-width rule off
one clock root net (GRT-0273). The tree of I7 and I8 was worse because of the wire cut, not the estimate: cutting the
clock wires at 30 um put 360 buffers on 132 trunks up to 268 um long and took the mean clock latency from about 400 to
550 ps, so that the register read path (``csr_addr`` into ``u_registers/csr_rdata``, captured 160 ps before the ports'
mean clock) went to -61.8 ps. The ingress therefore keeps its trunks whole, and its leaves are bounded by the
clustering. Estimated on the routed mix, I7's latency came out 90 ps over I4's routed one, since the long trunks that
set most of the delay run on M4 and M5 while the short leaves take most of the wire on M2 and M3.

I9 ended with the overflow that the earlier runs had been hiding::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              636945        481890           75.66%             0 /  2 / 1082
   M5              485318        284489           58.62%             0 /  2 / 1313
   Total          2362381       1245436           52.72%             1 /  7 / 2469
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lies between 100 and 160 um from the ingress's foot, across its whole width, one track over.
That is the band where all the vertical traffic between the link side, the decoders and the doors crosses, which had
already held the ingress at 76 um. The wire grew from 763 mm (I4) to 871 mm: the outline is 11 um taller, the doors
stand 3.2 um further apart each, and the run carries about 1,200 more hold buffers and 1,000 wire-cut buffers. I10 kept
a tenth of M3 and M5 in reserve in that band alone, by a region adjustment, which the router misread. I11 keeps 15% of
M3 and M5 in reserve across the whole ingress, and its global route has no overflow.

Top trial (T13)
~~~~~~~~~~~~~~~

T13 is a trial of the top on the new outline, in its own build, on E6's final views and I7's tree-stage views (an
ingress of the right size and pins, with estimated wires), to try the new grid, the outline and the flow's top-level
changes before the final partitions exist. Its figures are not sign-off figures.

The floorplan check passes on its placed database: die 188.750 x 289.440 um, 1.533 times as tall as wide, spine and
channels 11.97 and 8.02 um between halos, 19 reserved bands clear of wires, vias and pins, every port on its edge. The
power grid placed its extra straps in the spine (81.636 and 82.486 um) and the east strip (186.332 and 187.182 um).

At the tree stage, setup was +10.9 ps and hold +8.8 ps at FF with 467 hold buffers (1,906 in T12). The partitions'
branches came within 384.7 to 370.9 ps against 378.9 ps for the top's registers. Two misses are left for the final run:
the aclk tree spreads 181 ps (195.5 to 376.5 ps), and four credit merge registers see 322 ps of clock slew at SS
against Liberty's 320, a leaf that the 30 um wire cut, which the top does not yet have, would split.

Detailed routing went from 6,402 markers in the first round to 31 after round 20, and rerouting the nets in those markers
(the station at door 0) took it back to 272, falling again to 109 after ten more rounds, where this record was written
with the run still going. The top's stream step and its sign-off need the partitions' GDS, so neither ran on T13.

I11 then routed with no detailed-route marker (round 9). Its route-stage reports, on extracted parasitics::

   utilization 53.3%
   hold buffers 5742
   mode func, slow corner: setup WNS -77.6 ps, TNS -8659.9 ps; hold WNS -23.5 ps, TNS -423.4 ps
   mode func, fast corner: setup WNS 105.1 ps, TNS 0.0 ps; hold WNS -21.1 ps, TNS -194.7 ps

The worst paths are a window's control register into the request decoder (-77.6 ps), the register read path from
``csr_addr`` (-61.3 ps) and a lane register to ``door3_lane_data`` (-63.6 ps). The clock root buffer's input sees 381 ps
of slew. Between the tree and the route the hold buffers went from 3,679 to 5,742, and the route stage's line
"10080 places with overflow" is read from a congestion report left by I10, since a global route without overflow
writes none. So the reshaped ingress routes, but its tree still moves too much in routing, and the three misses that
the first full pass had (setup, clock slew, port skew) stand after three different attempts at the tree (leaf bounds,
an estimate from the routed layer mix, wire cuts). Its final stage and sign-off had not run when this was written.
