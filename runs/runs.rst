Runs
====

One row for each run that decided something. Slack is at the slow corner in ``func``, before the clock tree unless the
stage says otherwise, with estimated wire parasitics, scan flops, clock gates, 5% derates and 30 ps uncertainty. Hold is
not judged before the clock tree. Cells are placed standard cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - P1
     - ``m2s_egress``
     - placement, 108 x 51.3 um
     - +215
     - 0
     - not judged
     - 0.099 (placement)
     - not run
     - 9,065
     - 53.7%
     - `first-placement`_
   * - P2
     - ``m2s_ingress``
     - placement, 78.72 x 232 um
     - +0.9
     - 0
     - not judged
     - 0.099 (placement)
     - not run
     - 43,346
     - 52.2%
     - `first-placement`_
   * - T1
     - ``m2s_port``
     - placement on P1 and P2 views
     - -1,907
     - -4,563
     - -149
     - not run
     - not run
     - 10,267 (own)
     -
     - `top-scan-enable`_
   * - T2
     - ``m2s_port``
     - placement on P1 and P2 views
     - +206
     - 0
     - -149
     - not run
     - not run
     - 10,267 (own)
     -
     - `top-scan-enable`_
   * - B1
     - bench
     - ``+test=workload``, depth 8
     - ingress 3.949, egress 1.9485 slots a cycle
     -
     -
     -
     -
     -
     -
     - `sustained-rate`_
   * - B2
     - bench
     - ``+test=workload``, depth 10
     - ingress 3.9662, egress 1.9510
     -
     -
     -
     -
     -
     -
     - `sustained-rate`_
   * - B3
     - bench
     - ``+test=workload``, egress readiness fixed
     - ingress 4.0000, egress 2.0000
     -
     -
     -
     -
     -
     -
     - `sustained-rate`_
   * - P3
     - ``m2s_egress``
     - placement, 94.82 x 58.05 um
     - +201
     - 0
     - not judged
     - not run
     - not run
     - 9,071
     - 54.0%
     - `outline`_
   * - P4
     - ``m2s_ingress``
     - placement, 71.44 x 256.23 um
     - +6.1
     - 0
     - not judged
     - not run
     - not run
     - 43,604
     - 52.4%
     - `outline`_
   * - T3
     - ``m2s_port``
     - placement on P3 and P4 views, 184.97 x 276.48 um
     - +198
     - 0
     - -149
     - not run
     - not run
     - 10,284 (own)
     -
     - `outline`_
   * - T4
     - ``m2s_port``
     - scan chains on views after the partitions' trees, 186.97 x 276.48 um
     - +49.3
     - 0
     - not judged
     - not run
     - not run
     - 10,329 (own)
     - 18.4% of the top's rows
     - `top-backend`_
   * - T5a
     - ``m2s_port``
     - clock tree, stock, on a 10 um spine
     - -60.6
     - -144.9
     - +10.1 (fast)
     - not run
     - not run
     - 12,799 (own)
     - 23.0% of the top's rows
     - `top-backend`_
   * - T5b
     - ``m2s_port``
     - clock tree, own partition branches
     - +6.9
     - 0
     - +7.7 (fast)
     - not run
     - not run
     - 11,252 (own)
     - 19.6% of the top's rows
     - `top-backend`_
   * - T6
     - ``m2s_port``
     - detailed route, two rounds, stopped at fill
     - not extracted
     -
     -
     - 0
     - 2,010
     -
     -
     - `top-backend`_
   * - E1
     - ``m2s_egress``
     - clock tree (SRAMs turned)
     - +145 (SS)
     - 0
     - +9.7 (FF)
     -
     -
     - 10,709
     - 56.9%
     - `partition-backend`_
   * - E2
     - ``m2s_egress``
     - detailed route, SRAMs turned
     -
     -
     -
     - 0
     - above 4,000 after four rounds
     -
     -
     - `partition-backend`_
   * - E3
     - ``m2s_egress``
     - detailed route, SRAMs upright; stopped at fill
     -
     -
     -
     - 0
     - 0
     -
     -
     - `partition-backend`_
   * - E4
     - ``m2s_egress``
     - detailed route with fill, final database and GDS, extracted parasitics
     - +124.5 (SS)
     - 0
     - -2.1 (FF, one endpoint)
     - 0
     - 0
     - 8,517 placed, 2,238 hold buffers
     - fill included
     - `partition-backend`_
   * - I1
     - ``m2s_ingress``
     - clock tree
     - +10.0 (SS)
     - 0
     - +9.6 (FF)
     -
     -
     - 53,385
     - 57.7%
     - `partition-backend`_
   * - I2
     - ``m2s_ingress``
     - global route, stopped after 30 overflow iterations
     -
     -
     -
     - not cleared
     -
     -
     -
     - `partition-backend`_
   * - E5
     - ``m2s_egress``
     - rebuilt with SRAM clock buffers, port buffers, delay cells for hold; final database and GDS
     - +104.2 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 10,029, 835 hold buffers
     - 55.7%
     - `egress-signoff`_
   * - S1
     - ``m2s_egress``
     - ``signoff run`` on E4
     - +136.2
     - 0
     - +3.0
     -
     -
     -
     -
     - `egress-signoff`_
   * - S2
     - ``m2s_egress``
     - ``signoff run`` on E5, FAIL in structure and record
     - +105.9
     - 0
     - +7.9
     -
     - 0
     - 8,595 synthesized
     -
     - `egress-signoff`_
   * - S3
     - ``m2s_egress``
     - ``signoff run --record`` on E5, SIGNOFF PASS
     - +105.9
     - 0
     - +7.9
     -
     - 0
     - 8,595 synthesized
     -
     - `egress-signoff`_
   * - I3
     - ``m2s_ingress``
     - header SRAMs along the north edge; global route with 30 rounds, non-default rules off
     - +10.9 (SS, tree)
     - 0
     - +6.9 (FF, tree)
     - 1,139 (M3 494, M5 631)
     -
     - 2,652 hold buffers
     - 55.8%
     - `ingress-routing`_
   * - I4
     - ``m2s_ingress``
     - 76.03 um wide; detailed route, fill, final database and GDS, extracted parasitics
     - -51.9 (SS)
     - -1,037.6
     - +4.7 (FF)
     - 0
     - 0
     - 48,783, 3,489 hold buffers
     - 53.1%
     - `ingress-routing`_
   * - S4
     - ``m2s_ingress``
     - ``signoff run`` on I4, FAIL in structure, slack, clocks, electrical and record
     - -55.4
     -
     - +2.5
     -
     - 0
     - 42,799 synthesized
     -
     - `ingress-routing`_
   * - S5
     - ``m2s_ingress``
     - ``signoff run --record`` on I4, FAIL in slack, clocks and electrical
     - -55.4
     -
     - +2.5
     -
     - 0
     - 42,799 synthesized
     -
     - `ingress-routing`_
   * - T7
     - ``m2s_port``
     - detailed route on the ingress's tree views, east strip 0.13 um beyond its straps; stopped
     -
     -
     -
     - 0
     - 1,124 after 10 rounds
     -
     -
     - `top-routing`_
   * - T8
     - ``m2s_port``
     - detailed route on the ingress's tree views, east strip 2 um beyond its straps
     - -3.7 (SS, tree)
     - -3.7
     - +8.4 (FF, tree)
     - 0
     - 8 to 14 from round 14 to 27, not ended
     - 11,475 own, 446 hold buffers
     - 16.7% of the rows
     - `top-routing`_
   * - T9
     - ``m2s_port``
     - detailed route on both partitions' final views, narrow via stacks, M5 strip at partition edges; stopped
     - -16.2 (SS, global route)
     - -16.2
     - +10.1 (global route)
     - 0
     - 1 from round 6 to 17
     -
     -
     - `top-routing`_
   * - T10
     - ``m2s_port``
     - as T9 with the strip on M6 too; stopped
     -
     -
     -
     - 0
     - 11,791 in round 3
     -
     -
     - `top-routing`_
   * - T11
     - ``m2s_port``
     - as T9, 20 rounds, three reroutes of the last markers; final, GDS
     - -17.6 (SS, extracted)
     - -40.4
     - -5.1 (FF, extracted)
     - 0
     - 4, one spot
     - 13,113 own, 1,818 hold buffers
     - 18.0% of the rows
     - `top-routing`_
   * - I5
     - ``m2s_ingress``
     - trial from stitching to GDS: scan hop buffers, tree ratio, port register balance, slew margin 30%
     - -114.0 (sign-off, SS)
     -
     - -19.8 (sign-off, FF)
     - 0
     - 0
     -
     -
     - `ingress-closure`_
   * - T12
     - ``m2s_port``
     - as T11 with M7 kept clear beside the partitions and clock nets on M4 to M7; final, GDS
     - -11.0 (SS, extracted)
     - -21.6
     - -1.0 (FF, extracted)
     - 0
     - 0 after round 7
     - 13,167 own, 1,906 hold buffers
     - 18.0% of the rows
     - `top-routing`_
   * - S6
     - ``m2s_port``
     - ``signoff run --record`` on T11, FAIL in crossings, routing, ir, drc, slack, clocks, electrical and levels
     - -18.2
     -
     - -5.1
     -
     - 1 short
     - 13,113 own
     -
     - `top-signoff`_
   * - F1
     - all
     - flat timing on T11 and the partitions' final databases, extracted parasitics
     - -181.4 (SS, func)
     - -2,018.8
     - -10.3 (FF)
     -
     -
     -
     -
     - `top-signoff`_
   * - S7
     - ``m2s_port``
     - ``signoff run`` on T12, as S6 but for the new crossing entry
     - -8.4
     -
     - -1.0
     -
     - 0
     - 13,167 own
     -
     - `top-signoff`_
   * - F2
     - all
     - flat timing on T12 and the partitions' final databases, extracted parasitics
     - -189.0 (SS, func)
     - -2,078.0
     - -15.5 (FF)
     -
     -
     -
     -
     - `top-signoff`_
   * - E6
     - ``m2s_egress``
     - GDS, 92.72 x 61.29 um, leaf bounds, wire cut at 100 um, scan port buffers
     - +116.7 (final)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 9,984, 743 hold buffers
     - 54.2%
     - `closure`_
   * - S8
     - ``m2s_egress``
     - ``signoff run`` on E6, FAIL in clocks (slew 65.0 ps at TT) and record
     - +115.9
     - 
     - +5.4
     - 
     - 0
     - 9,984
     - 54.2%
     - `closure`_
   * - E7
     - ``m2s_egress``
     - GDS, as E6 with clock wires cut at 30 um
     - +120.2 (final)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,881, 637 hold buffers
     - 54.0%
     - `closure`_
   * - S9
     - ``m2s_egress``
     - ``signoff run --record`` on E7, SIGNOFF PASS
     - +120.3
     - 
     - +3.8
     - 
     - 0
     - 9,881
     - 54.0%
     - `closure`_
   * - I6
     - ``m2s_ingress``
     - global route, 76.03 x 267.57 um, clock on M4 to M6; stopped in overflow after 50 minutes
     - +10.7 (tree)
     - 0
     - +4.9 (FF, tree)
     - not resolved
     - not run
     - 49,549, 3,679 hold buffers
     - 51.2% (tree)
     - `closure`_
   * - I7
     - ``m2s_ingress``
     - global route, clock estimated at the routed layer mix and cut at 30 um; stopped in overflow
     - -62.2 (tree)
     - -1,010
     - +5.6 (FF, tree)
     - not resolved
     - not run
     - 50,093, 3,832 hold buffers
     - 51.6% (tree)
     - `closure`_
   * - I8
     - ``m2s_ingress``
     - tree, no wider root wires, clock wire cut at 30 um; stopped
     - -61.8 (tree)
     - -1,161
     - +4.7 (FF, tree)
     - not run
     - not run
     - 50,374, 4,126 hold buffers
     - 51.7% (tree)
     - `closure`_
   * - I9
     - ``m2s_ingress``
     - global route, no clock wire cut, clock on M2 to M6
     - +10.7 (tree)
     - 0
     - +4.9 (FF, tree)
     - 2,469 gcells (M3, M5)
     - not run
     - 49,549
     - 51.2% (tree)
     - `closure`_
   * - I10
     - ``m2s_ingress``
     - global route, region adjustment of the middle rows
     - +10.7 (tree)
     - 0
     - +4.9 (FF, tree)
     - 41,440 gcells
     - not run
     - 49,549
     - 51.2% (tree)
     - `closure`_
   * - I11
     - ``m2s_ingress``
     - final, M3 and M5 at 15% reserve (extracted route)
     - -77.6
     - -8,660
     - -23.5 (SS), -21.1 (FF)
     - 0
     - 0
     - 52,422, 5,742 hold buffers
     - 53.3%
     - `closure`_
   * - T13
     - ``m2s_port``
     - trial route on E6 and I7's tree-stage views, new grid, 188.75 x 289.44 um
     - +10.9 (tree)
     - 0
     - +8.8 (FF, tree)
     - 0
     - 109 markers after 30 rounds, still routing
     - 11,673 own, 467 hold buffers
     - 20.2% of the rows
     - `closure`_
   * - X1
     - ``m2s_egress`` (late change)
     - ECO stage on E7: 48 new cells (29 spares), 346 nets routed again; 60 of 9,885 instances changed (0.61%)
     - +91.4 (final)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 9,900, 638 hold buffers
     - 54.1%
     - `eco-egress`_
   * - S10
     - ``m2s_egress`` (late change)
     - ``signoff run`` on X1 with the [frozen] table and the share and wait goals, FAIL only in record
     - +91.4
     - 
     - +4.8
     - 
     - 0
     - 9,900
     - 54.1%
     - `eco-egress`_
   * - S11
     - ``m2s_egress`` (late change)
     - ``signoff run --record`` on X1, SIGNOFF PASS
     - +91.4
     -
     - +4.8
     -
     - 0
     - 9,900
     - 54.1%
     - `eco-egress`_
   * - S12
     - ``m2s_ingress``
     - ``signoff run --record`` on I11, FAIL in slack, electrical and clocks
     - -92.1
     - -7,137
     - -23.5 (SS), -21.1 (FF)
     - 
     - 0
     - 52,422
     - 53.3%
     - `second-pass`_
   * - I12
     - ``m2s_ingress``
     - final, each clock gate copied beside every 20 of its flops (579 gates)
     - -64.2
     - -1,772
     - +19.2 (SS), -1.5 (FF)
     - 0
     - 0
     - 51,683, 3,372 hold buffers
     - 53.8%
     - `second-pass`_
   * - S14
     - ``m2s_ingress``
     - ``signoff run --record`` on I12, FAIL in slack, open in electrical and clocks
     - -64.2
     - -1,750
     - -1.5 (FF)
     - 
     - 0
     - 51,683
     - 53.8%
     - `second-pass`_
   * - X2
     - ``m2s_egress`` (late change)
     - ECO stage on E7, spare flops kept on their chains; 58 of 9,885 instances changed (0.59%)
     - +103.8 (final)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 9,899
     - 54.1%
     - `eco-egress`_
   * - S13
     - ``m2s_egress`` (late change)
     - ``signoff run --record`` on X2, SIGNOFF PASS
     - +103.8
     - 
     - +4.8
     - 
     - 0
     - 9,899
     - 54.1%
     - `eco-egress`_
   * - T14a
     - ``m2s_port``
     - tree stage on E7 and I11's final views, partition clock branches cut at 30 um
     - +8.3 (tree)
     - 0
     - +8.4 (FF, tree)
     - 
     - 
     - 13,483 own, 2,322 hold buffers
     - 21.7% of the rows
     - `second-pass`_
   * - T14
     - ``m2s_port``
     - detailed route on E7 and I11's final views, branches whole; stopped before its final stage
     - +6.6 (tree)
     - 0
     - +8.2 (FF, tree)
     - 0
     - 150 markers after 20 rounds, all at door 0
     - 14,118 own, 2,321 hold buffers
     - 22.3% of the rows
     - `second-pass`_
   * - T15
     - ``m2s_port``
     - final on E7 and I12's views, marker nets not rerouted
     - -51.5 (``scan_out[39]``, func)
     - -147
     - -5.4 (FF)
     - 0
     - 106 markers, all at door 0
     - 13,040 own, 1,703 hold buffers
     - 21.2% of the rows
     - `second-pass`_
   * - S15
     - ``m2s_port``
     - ``signoff run --record`` on T15, FAIL in slack, clocks, routing and LVS; IR 1.63% and 1.85%
     - -53.5 (output, ``scan_out[39]``)
     - 
     - -5.7 (FF)
     - 
     - 106 markers
     - 13,040 own
     - 21.2% of the rows
     - `second-pass`_
   * - F3
     - all levels
     - flat timing on I12, E7 and T15
     - -64.3
     - -2,530
     - -8.9 (FF, SRAM write data)
     - 
     - 
     - 
     - 
     - `second-pass`_
   * - Y1
     - ``m2s_port`` (late change)
     - final stage of T15 again on X2's views and GDS
     - -53.1 (``scan_out[39]``)
     - -164
     - -5.4 (FF)
     - 0
     - 106 markers
     - 13,040 own, 1,703 hold buffers
     - 21.2% of the rows
     - `second-pass`_
   * - F4
     - all levels (late change)
     - flat timing on I12, X2 and Y1
     - -64.3
     - -2,533
     - -7.9 (FF)
     - 
     - 
     - 
     - 
     - `second-pass`_
   * - S17
     - ``m2s_egress``
     - final stage again with prefixed vias, ``signoff run --record``, SIGNOFF PASS
     - +120.3
     - 
     - +3.8 (FF)
     - 
     - 0
     - 9,881, 637 hold buffers
     - 54.0%
     - `second-pass`_
   * - S18
     - ``m2s_ingress``
     - final stage again with prefixed vias, ``signoff run --record``, OPEN (every miss pending)
     - -64.2
     - -1,750
     - -1.5 (FF)
     - 
     - 0
     - 51,683
     - 53.8%
     - `second-pass`_
   * - X3
     - ``m2s_egress`` (late change)
     - ECO stage again on the new E7 final; 58 of 9,885 instances changed (0.59%)
     - +103.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 9,899
     - 54.1%
     - `second-pass`_
   * - S19
     - ``m2s_egress`` (late change)
     - ``signoff run --record`` on X3, SIGNOFF PASS
     - +103.8
     - 
     - +4.8
     - 
     - 0
     - 9,899
     - 54.1%
     - `second-pass`_
   * - S20
     - ``m2s_port``
     - final stage of T15 again with prefixed vias, ``signoff run --record``
     - -53.5 (output)
     - 
     - -5.7 (FF)
     - 
     - 106 markers; 2,391 untapped n-wells
     - 13,040 own
     - 21.2% of the rows
     - `second-pass`_
   * - S21
     - ``m2s_port`` (late change)
     - top's final stage again on X3 (Y2), ``signoff run --record``, FAIL
     - -53.5 (output)
     - 
     - -5.7 (FF)
     - 
     - 106 markers
     - 13,040 own
     - 21.2% of the rows
     - `second-pass`_
   * - G1
     - ``m2s_port``
     - global route trials on T15's tree stage: spine derated (GRT-0114, resources miscounted) and spine M3 and M5
       blocked over 3.6 and 6 um
     - 
     - 
     - 
     - overflow after 96 and 51 rounds
     - 
     - 
     - 
     - `third-pass`_
   * - I13
     - ``m2s_ingress``
     - repair stage on I12's route: sizing, buffering and pin swaps, neighbours' nets routed again
     - -122.9
     - 
     - -4.0 (FF)
     - 
     - 0
     - 89 added, 49 resized
     - 
     - `third-pass`_
   * - I13b
     - ``m2s_ingress``
     - the same stage with sizing alone
     - -157.9
     - 
     - -4.7 (FF)
     - 
     - 0
     - 84 added, 63 resized
     - 
     - `third-pass`_
   * - I13c
     - ``m2s_ingress``
     - the same stage with Vt swaps on the failing paths
     - -19.0
     - 
     - -5.6 (FF)
     - 
     - 0
     - 82 added, 348 swapped
     - 
     - `third-pass`_
   * - I14
     - ``m2s_ingress``
     - tree stage again with ``ICGx5`` gate copies and no trees below them, routed; its repair stage stopped on
       DRT-1231, so the final stage takes the route
     - -66.6
     - -1,361
     - +1.2 (FF)
     - 0
     - 0
     - 49,422, 3,373 hold buffers
     - 51.6%
     - `third-pass`_
   * - T16
     - ``m2s_port``
     - repair stage on T15's route with I12's views (sizing only), not finalized
     - -6.6 (``scan_out[39]``)
     - 
     - +7.5 (FF)
     - 
     - 31 markers, all at door 0
     - 23 added, 15 resized
     - 
     - `third-pass`_
   * - S22
     - ``m2s_ingress``
     - ``signoff run --record`` on I14, FAIL on two pending rows that no longer failed (hold, port skew)
     - -66.6
     - 
     - +1.2 (FF)
     - 
     - 0
     - 49,422
     - 51.6%
     - `third-pass`_
   * - S23
     - ``m2s_ingress``
     - the same with those rows removed, SIGNOFF OPEN (every miss pending)
     - -66.6
     - 
     - +1.2 (FF)
     - 
     - 0
     - 49,422
     - 51.6%
     - `third-pass`_
   * - T17
     - ``m2s_port``
     - repair and final stages on T15's route with I14's views
     - -27.4 (flow, scan outputs)
     - 
     - +5.2 (FF)
     - 0
     - 43 markers, all at door 0
     - 13,302 own, 1,961 hold buffers
     - 21.5% of the rows
     - `third-pass`_
   * - S24
     - ``m2s_port``
     - ``signoff run --record`` on T17, FAIL in equivalence, RTL and IR (repair stage faults), door 0 and scan outputs
       open
     - -30.8 (output, ``scan_out[15]``)
     - 
     - +2.7 (FF)
     - 
     - 43 markers, 8 DRC, 5 shorts
     - 13,302 own
     - 21.5% of the rows
     - `third-pass`_
   * - Y3
     - ``m2s_port`` (late change)
     - repair and final stages on T15's route with X3's and I14's views
     - -30.9 (flow)
     - 
     - +2.6 (FF)
     - 0
     - 45 markers
     - 13,302 own
     - 21.5% of the rows
     - `third-pass`_
   * - S25
     - ``m2s_port`` (late change)
     - ``signoff run --record`` on Y3, FAIL as S24; levels finds the changed egress's run
     - -30.9 (output)
     - 
     - 
     - 
     - 45 markers
     - 13,302 own
     - 21.5% of the rows
     - `third-pass`_
   * - F5
     - all levels
     - flat timing on I14, E7 and T17
     - -62.4
     - -1,552
     - -8.9 (FF, SRAM write data)
     - 
     - 
     - 
     - 
     - `third-pass`_
   * - F6
     - all levels (late change)
     - flat timing on I14, X3 and Y3
     - -62.4
     - -1,494
     - -7.9 (FF)
     - 
     - 
     - 
     - 
     - `third-pass`_
   * - T18
     - ``m2s_port``
     - T17 again with the repair stage's two fixes
     - -26.5 (flow, scan outputs)
     - 
     - +6.3 (FF)
     - 0
     - 51 markers, all at door 0
     - 
     - 
     - `third-pass`_
   * - S26
     - ``m2s_port``
     - ``signoff run --record`` on T18, SIGNOFF OPEN (every miss pending)
     - -29.6 (output, ``scan_out[35]``)
     - 
     - +2.2 (FF)
     - 
     - 51 markers, 14 DRC, 4 shorts
     - 13,305 own, 1,965 hold buffers
     - 21.5% of the rows
     - `third-pass`_
   * - Y4
     - ``m2s_port`` (late change)
     - Y3 again with the repair stage's two fixes
     - 
     - 
     - 
     - 0
     - 72 markers
     - 
     - 
     - `third-pass`_
   * - S27
     - ``m2s_port`` (late change)
     - ``signoff run --record`` on Y4, SIGNOFF OPEN (every miss pending)
     - -29.1 (output)
     - 
     - +2.1 (FF)
     - 
     - 72 markers, 8 shorts
     - 
     - 
     - `third-pass`_
   * - F7
     - all levels
     - flat timing on I14, E7 and T18
     - -62.4
     - -1,529
     - -10.7 (FF, ``crd_`` outputs)
     - 
     - 
     - 
     - 
     - `third-pass`_
   * - F8
     - all levels (late change)
     - flat timing on I14, X3 and Y4
     - -62.4
     - -1,483
     - -11.0 (FF, ``crd_`` outputs)
     - 
     - 
     - 
     - 
     - `third-pass`_
   * - I14s
     - ``m2s_ingress``
     - Vt swaps alone on I14's routed database, a trial of the route stage's last step
     - -66.6 to -6.0 (flow's extraction)
     - 
     - +1.2 (FF), unchanged
     - 
     - 
     - 293 cells to SLVT
     - 
     - `fourth-pass`_
   * - I15
     - ``m2s_ingress``
     - routed with the door lanes bit by bit, leaves split after the tree, Vt swaps after routing
     - -73.6 routed, -34.8 after 460 swaps
     - -219.6
     - -4.9 (FF)
     - 0
     - 0
     - 49,869, 3,300 hold buffers, SLVT 19.0%
     - 52.4%
     - `fourth-pass`_
   * - S28
     - ``m2s_ingress``
     - ``signoff run --record`` on I15, SIGNOFF FAIL (hold has no pending row, two rows no longer fail)
     - -34.8 (17 clock gate enables)
     - -205.9
     - -4.9 (FF, 6 scan paths)
     - 
     - 6 slew pins, no clock slew miss
     - 
     - 
     - `fourth-pass`_
   * - I16
     - ``m2s_ingress``
     - I15 with the route stage's repair step (56 cells resized, 22 buffers, 180 nets routed again)
     - -19.1 (flow's extraction)
     - -115.6
     - +4.1 (FF)
     - 0
     - 0
     - 49,891, 3,320 hold buffers, SLVT 19.0%
     - 52.4%
     - `fourth-pass`_
   * - S29
     - ``m2s_ingress``
     - ``signoff run --record`` on I16, SIGNOFF FAIL (two pending rows no longer fail)
     - -17.0 (13 register read paths)
     - -90.3
     - +3.4 (FF)
     - 
     - 2 slew pins
     - 
     - 
     - `fourth-pass`_
   * - T19
     - ``m2s_port``
     - placed on I15's abstract, tree tuned to I16's mean arrivals, routed, repaired, final
     - -11.9 (final report, scan outputs)
     - -24.1
     - -1.1 (FF)
     - 0
     - 0
     - 12,652 own, 1,398 hold buffers, SLVT 15.2%
     - 20.8% of the rows
     - `fourth-pass`_
   * - S30
     - ``m2s_port``
     - ``signoff run --record`` on T19, SIGNOFF FAIL (hold had no pending row; routing, DRC and LVS rows no longer fail)
     - -11.9 (output, ``scan_out[36]``)
     - 
     - -1.1 (FF, 16 endpoints)
     - 
     - 0 markers, DRC and LVS pass
     - 
     - 
     - `fourth-pass`_
   * - F9
     - all levels
     - flat timing on I16, E7 and T19
     - -48.7 (``u_egress3`` scan inputs)
     - -143.0
     - +4.2 (FF)
     - 
     - 
     - 
     - 
     - `fourth-pass`_
   * - Y5
     - ``m2s_port`` (late change)
     - repair stage on T19's route with X3's views; stopped at its end (script edited during the run)
     - 
     - 
     - 
     - 
     - 0 markers
     - 
     - 
     - `fourth-pass`_
   * - E8
     - ``m2s_egress``
     - rebuilt from a clean checkout, four threads
     - +120.2 (flow)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,881, 637 hold buffers, SLVT 17.0%
     - 54.0%
     - `fourth-pass`_
   * - S32
     - ``m2s_egress``
     - ``signoff run --record`` on E8, SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `fourth-pass`_
   * - I17
     - ``m2s_ingress``
     - rebuilt from a clean checkout, eight threads
     - -16.2 (flow)
     - -91.4
     - +4.2 (FF)
     - 0
     - 0
     - 49,886, 3,315 hold buffers, SLVT 19.1%
     - 52.4%
     - `fourth-pass`_
   * - S31
     - ``m2s_ingress``
     - ``signoff run --record`` on I17, SIGNOFF OPEN (every miss pending)
     - -14.5 (11 register read paths)
     - -70.9
     - +3.7 (FF)
     - 
     - 3 slew pins
     - 
     - 
     - `fourth-pass`_
   * - X4
     - ``m2s_egress`` (late change)
     - ``make eco-m2s_egress`` on E8, four threads
     - +103.8 (flow)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 9,899, 637 hold buffers, SLVT 17.0%
     - 54.1%
     - `fourth-pass`_
   * - S33
     - ``m2s_egress`` (late change)
     - ``signoff run --record`` on X4, SIGNOFF PASS (changed-instance share 0.344%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `fourth-pass`_
   * - T21
     - ``m2s_port``
     - rebuilt from a clean checkout on I17 and E8, repair stage of 228fd06, six threads
     - -16.3 (final report, ``scan_out[38]``)
     - -16.3
     - +6.6 (FF)
     - 0
     - 0
     - 12,968 own, 1,714 hold buffers, SLVT 14.8%
     - 21.1% of the rows
     - `fourth-pass`_
   * - S34
     - ``m2s_port``
     - ``signoff run --only timing`` on T21, SIGNOFF FAIL (hold row no longer fails)
     - -16.3 (output, ``scan_out[38]``)
     - 
     - +6.6 (FF)
     - 
     - 
     - 
     - 
     - `fourth-pass`_
   * - S35
     - ``m2s_port``
     - ``signoff run --record`` on T21, SIGNOFF FAIL (27 passed; the hold row no longer fails; levels OPEN)
     - -16.3 (output, ``scan_out[38]``)
     - 
     - +6.6 (FF)
     - 
     - 0 markers, DRC and LVS pass, drop 1.82%
     - 
     - 
     - `fourth-pass`_
   * - E9
     - ``m2s_egress``
     - rebuilt from a clean checkout, four threads
     - +120.2 (flow)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,881, 637 hold buffers, SLVT 17.0%
     - 54.0%
     - `fifth-pass`_
   * - S36
     - ``m2s_egress``
     - ``signoff run --record`` on E9, SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `fifth-pass`_
   * - X5
     - ``m2s_egress`` (late change)
     - ``make eco-m2s_egress`` on E9, four threads, 0.59% changed (own count)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `fifth-pass`_
   * - S38
     - ``m2s_egress`` (late change)
     - ``signoff run --record`` on X5, SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `fifth-pass`_
   * - I18
     - ``m2s_ingress``
     - rebuilt with the clock port buffer, the read data registers' branch (50 ps) and 15% slew margin after routing, eight threads
     - +1.8 (flow)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 49,793, 3,275 hold buffers, SLVT 18.1%
     - 52.4%
     - `fifth-pass`_
   * - S37
     - ``m2s_ingress``
     - ``signoff run --record`` on I18, SIGNOFF FAIL (slew row no longer fails; setup open)
     - -5.5 (``csr_addr[3]`` to ``csr_rdata[6]``)
     - -10.8
     - +4.2 (FF)
     - 
     - 0 slew pins
     - 
     - 
     - `fifth-pass`_
   * - I19
     - ``m2s_ingress``
     - I18's repair after routing run again, read data registers at least 10 ps after the mean, then its final stage
     - +7.7 (flow)
     - 0
     - -1.0 (FF, flow)
     - 0
     - 0
     - 49,821, 3,295 hold buffers, SLVT 18.1%
     - 52.4%
     - `fifth-pass`_
   * - S40
     - ``m2s_ingress``
     - ``signoff run --only timing`` on I19, SIGNOFF FAIL (read path passes; setup row no longer fails)
     - met
     - 
     - -1.0 (FF, one scan path)
     - 
     - 
     - 
     - 
     - `fifth-pass`_
   * - T22
     - ``m2s_port``
     - on I18 and E9, repair stage with the 30 ps output margin and scan input repeaters, six threads; two earlier repair runs stopped (segmentation fault)
     - +8.5 (final report)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 12,348 own, 1,027 hold buffers, SLVT 16.9%
     - 20.7% of the rows
     - `fifth-pass`_
   * - S39
     - ``m2s_port``
     - ``signoff run --record`` on T22, SIGNOFF FAIL (27 passed; the output row no longer fails; levels OPEN)
     - met
     - 
     - met
     - 
     - 
     - 
     - 
     - `fifth-pass`_
   * - F10
     - flat
     - ``make flat-timing`` on I18, E9 and T22
     - -22.75 (``u_egress3`` scan input)
     - -41.2
     - +1.9 (FF)
     - 
     - 
     - 
     - 
     - `fifth-pass`_
   * - I20
     - ``m2s_ingress``
     - I18's repair after routing run again with 12 ps of hold margin into the moved read data registers, then its final stage
     - +5.1 (flow)
     - 0
     - +4.2 (FF, flow)
     - 0
     - 0
     - 49,833, 3,307 hold buffers, SLVT 18.1%
     - 52.4%
     - `sixth-pass`_
   * - S41
     - ``m2s_ingress``
     - ``signoff run --record`` on I20, stopped after its slack item (both hold rows no longer fail)
     - met
     - 
     - met
     - 
     - 
     - 
     - 
     - `sixth-pass`_
   * - S44
     - ``m2s_ingress``
     - ``signoff run --record`` on I20, SIGNOFF PASS (28 passed)
     - +5.1
     - 0
     - +4.2 (FF)
     - 
     - 0
     - 
     - 
     - `sixth-pass`_
   * - T23
     - ``m2s_port``
     - on I20 and E9, repair stage with the repeated paths' buffers resized to ``BUFx12f``, six threads
     - +35.1 (final report)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 12,354 own, 1,029 hold buffers, SLVT 17.5%
     - 20.9% of the rows
     - `sixth-pass`_
   * - S42
     - ``m2s_port``
     - ``signoff run --record`` on T23, SIGNOFF PASS (29 passed)
     - +34.9
     - 0
     - +7.9 (FF)
     - 
     - 0
     - 
     - 
     - `sixth-pass`_
   * - F11
     - flat
     - ``make flat-timing`` on I20, E9 and T23, PASS
     - +5.14 (inside the ingress)
     - 0
     - +3.44 (FF)
     - 
     - 
     - 
     - 
     - `sixth-pass`_
   * - Y8
     - ``m2s_port`` (late change)
     - T23's route with X5, the repair and final stages again, six threads
     - +35.3 (final report)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 12,355 own, 1,030 hold buffers, SLVT 17.5%
     - 20.9% of the rows
     - `sixth-pass`_
   * - S43
     - ``m2s_port`` (late change)
     - ``signoff run --record`` on Y8, SIGNOFF PASS (29 passed)
     - +35.5
     - 0
     - +8.0 (FF)
     - 
     - 0
     - 
     - 
     - `sixth-pass`_
   * - F12
     - flat (late change)
     - ``make flat-timing-eco`` on I20, X5 and Y8, PASS
     - +5.14 (inside the ingress)
     - 0
     - +3.18 (FF)
     - 
     - 
     - 
     - 
     - `sixth-pass`_

   * - I21
     - ``m2s_ingress``
     - release run R1, committed flow from a clean checkout, eight threads
     - +4.7 (flow)
     - 0
     - +3.0 (FF, flow)
     - 0
     - 0
     - 49,813, 3,291 hold buffers, SLVT 18.1%
     - 52.4%
     - `seventh-pass`_
   * - S45
     - ``m2s_ingress``
     - ``signoff run --release`` on I21, SIGNOFF FAIL: 1 pin 0.35 ps over 320 ps of slew
     - +12.2
     - 0
     - +4.2 (FF)
     - 
     - 0
     - 
     - 
     - `seventh-pass`_
   * - S46
     - ``m2s_egress``
     - ``signoff run --release`` on E9 rebuilt in R1 (reports equal E9's), SIGNOFF PASS
     - +120.3
     - 0
     - +3.8 (FF)
     - 
     - 0
     - 9,881, 637 hold buffers
     - 54.0%
     - `seventh-pass`_
   * - T24
     - ``m2s_port``
     - release run R1, on I21 and E9, six threads
     - +25.9 (final report)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 12,162 own, 837 hold buffers, SLVT 17.8%
     - 20.7% of the rows
     - `seventh-pass`_
   * - S47
     - ``m2s_port``
     - ``signoff run --release`` on T24, SIGNOFF FAIL on ``levels`` alone (the ingress's run failed)
     - +25.9
     - 0
     - +9.4 (FF)
     - 
     - 0
     - 
     - 
     - `seventh-pass`_
   * - S48
     - ``m2s_egress`` (late change)
     - ``signoff run --release`` on X6 (R1's ECO on E9), SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `seventh-pass`_
   * - I21s
     - ``m2s_ingress``
     - ``route_slew.tcl`` on a copy of I21's routed database, eight threads, not signed off
     - +4.5 (flow)
     - 0
     - +3.0 (FF, flow)
     - 0
     - 0
     - one buffer added
     - 
     - `seventh-pass`_
   * - S49
     - ``m2s_port`` (late change)
     - ``signoff run --release`` on Y9 (R1's late change top on T24 and X6), SIGNOFF FAIL on ``levels`` alone (the ingress's run failed)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `seventh-pass`_
   * - S50
     - ``m2s_egress``
     - release run R2, ``signoff run --release`` on E9, SIGNOFF PASS
     - +120.3
     - 0
     - +3.8 (FF)
     - 
     - 0
     - 9,881, 637 hold buffers
     - 54.0%
     - `eighth-pass`_
   * - S51
     - ``m2s_egress`` (late change)
     - release run R2, ``signoff run --release`` on X6, SIGNOFF PASS
     - +103.8
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 9,899
     - 54.1%
     - `eighth-pass`_
   * - I22
     - ``m2s_ingress``
     - release run R2, route stage again from the stamped tree stage with ``route_slew.tcl``, eight threads
     - +5.0 (flow)
     - 0
     - +3.1 (FF, flow)
     - 0
     - 0
     - 49,812, 3,290 hold buffers, SLVT 18.1%
     - 52.4%
     - `eighth-pass`_
   * - S52
     - ``m2s_ingress``
     - ``signoff run --release`` on I22, SIGNOFF PASS (worst slew 298 ps)
     - +10.1
     - 0
     - +4.1 (FF)
     - 
     - 0
     - 
     - 
     - `eighth-pass`_
   * - T25
     - ``m2s_port``
     - release run R2, on I22 and E9, six threads
     - +34.0 (final report)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 12,164 own, 839 hold buffers, SLVT 17.8%
     - 20.7% of the rows
     - `eighth-pass`_
   * - S53
     - ``m2s_port``
     - ``signoff run --release`` on T25, SIGNOFF PASS
     - +34.0
     - 0
     - +8.9 (FF)
     - 
     - 0
     - 
     - 
     - `eighth-pass`_
   * - Y10
     - ``m2s_port`` (late change)
     - release run R2, on T25's route and X6, six threads
     - +34.5 (final report)
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 12,165 own, 840 hold buffers
     - 20.7% of the rows
     - `eighth-pass`_
   * - S54
     - ``m2s_port`` (late change)
     - ``signoff run --release`` on Y10, SIGNOFF PASS
     - +34.5
     - 0
     - +7.4 (FF)
     - 
     - 0
     - 
     - 
     - `eighth-pass`_
   * - F13
     - flat
     - flat timing on I22, E9 and T25, PASS
     - +10.14
     - 0
     - +2.97 (SS), +4.13 (FF)
     - 
     - 
     - 
     - 
     - `eighth-pass`_
   * - F14
     - flat (late change)
     - flat timing on I22, X6 and Y10, PASS
     - +10.14
     - 0
     - +1.13 (SS), +4.14 (FF)
     - 
     - 
     - 
     - 
     - `eighth-pass`_
   * - R3
     - all levels
     - release 1.0 (afcd92b) from an empty build: ingress FAIL on routing, drc, lvs; both tops FAIL on drc, levels
     - +10.2 (ingress sign-off)
     - 0
     - +4.2 (FF)
     - 0
     - 10,133 Min_Area (M2), 9,918 V1.M2.EN.2
     - 49,813 (ingress)
     - 
     - `ninth-pass`_
   * - E10
     - ``m2s_egress``
     - final, from an empty build (this pass), E9 repeated exactly
     - +120.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,881
     - 54.0%
     - `ninth-pass`_
   * - I23
     - ``m2s_ingress``
     - route, settled in two repair rounds (56 cells in the first), from an empty build
     - +7.7 (routed, flow)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 
     - 
     - `ninth-pass`_
   * - I24
     - ``m2s_ingress``
     - route from I23's tree stage again: detailed route differs, settled in two rounds (37 cells)
     - +4.5 (routed, flow)
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 
     - 
     - `ninth-pass`_
   * - I23s
     - ``m2s_ingress``
     - copy of I23, slew repair at a 270 ps target: two nets split, three buffers, settled in the third round; S55 (routing, drc, lvs) PASS
     - +7.7 (routed, flow)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 
     - 
     - `ninth-pass`_
   * - T26
     - ``m2s_port``
     - final on I23 and E10, committed scripts of the route stage fix
     - +29.5
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 12,354
     - 20.9% of rows
     - `ninth-pass`_
   * - F15
     - flat
     - flat timing on I23, E10 and T26, PASS; egress registers +32.3 to -42.2 ps of the top's
     - +5.63
     - 0
     - +8.58 (SS), +2.70 (FF)
     - 
     - 
     - 
     - 
     - `ninth-pass`_
   * - T27
     - ``m2s_port``
     - tree and route again on I23 and E10 with the nets named apart; repair stopped once the cause in C-34 was found
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - `ninth-pass`_
   * - T28
     - ``m2s_port``
     - repair and final on T27's route, clock buffers kept, one delay buffer off u_egress0's branch
     - +19.5 (flow)
     - 0
     - -3.5 (FF, flow on views)
     - 0
     - 0
     - 
     - 
     - `ninth-pass`_
   * - F16
     - flat
     - flat timing on I23, E10 and T28, PASS; egress registers +10.2 to +31.9 ps of the top's
     - +7.86
     - 0
     - +16.26 (SS), +2.59 (FF)
     - 
     - 
     - 
     - 
     - `ninth-pass`_
   * - E11
     - ``m2s_egress``
     - final, release run R4 from an empty build folder, as E9 and E10
     - +120.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,881
     - 54.0%
     - `tenth-pass`_
   * - X7
     - ``m2s_egress`` (late change)
     - ECO on E11, release run R4; 58 instances changed (0.59%)
     - +103.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 9,899
     - 54.1%
     - `tenth-pass`_
   * - I25
     - ``m2s_ingress``
     - final, release run R4 from an empty build folder; route repair settled in round 2
     - +5.2
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 49,812
     - 52.4%
     - `tenth-pass`_
   * - S56
     - ``m2s_egress``
     - sign-off --release on E11, PASS
     - +120.3
     - 0
     - +3.8 (FF)
     - 
     - 0
     - 
     - 
     - `tenth-pass`_
   * - S57
     - ``m2s_egress`` (late change)
     - sign-off --release on X7, PASS; changed share 0.344%
     - +103.8
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 
     - 
     - `tenth-pass`_
   * - S58
     - ``m2s_ingress``
     - sign-off --release on I25, PASS
     - +10.2
     - 0
     - +4.1 (FF)
     - 
     - 0
     - 
     - 
     - `tenth-pass`_
   * - T29
     - ``m2s_port``
     - final on I25 and E11, release run R4: one reset register fewer, M7 bands of 52 tracks
     - +36.8 (flow)
     - 0
     - +8.6 (FF, flow on views)
     - 0
     - 0
     - 12,277
     - 20.8% of rows
     - `tenth-pass`_
   * - Y11
     - ``m2s_port`` (late change)
     - repair and final on T29's route and X7, release run R4
     - +35.3 (flow)
     - 0
     - +8.8 (FF, flow on views)
     - 0
     - 0
     - 12,274
     - 20.8% of rows
     - `tenth-pass`_
   * - F17
     - flat
     - flat timing on I25, E11 and T29, FAIL by the corrected judge: hold -0.00 ps at FF (negative, under 0.005 ps)
     - +10.19
     - 0
     - +18.93 (SS), -0.00 (FF)
     - 
     - 
     - 
     - 
     - `tenth-pass`_
   * - F18
     - flat
     - flat timing on I25, X7 and Y11, FAIL: hold -0.12 ps at FF on the same path
     - +10.19
     - 0
     - +18.93 (SS), -0.12 (FF)
     - 
     - 
     - 
     - 
     - `tenth-pass`_
   * - S59
     - ``m2s_port``
     - sign-off --release on T29, PASS; IR 1.81% (VSS)
     - +36.6
     - 0
     - +8.6 (FF)
     - 
     - 0
     - 
     - 
     - `tenth-pass`_
   * - S60
     - ``m2s_port`` (late change)
     - sign-off --release on Y11, stopped by the out-of-memory killer beside two repair runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `tenth-pass`_
   * - T30
     - ``m2s_port``
     - repair and final again on T29's route with 12 ps of hold margin
     - +36.6 (flow)
     - 0
     - +10.2 (FF, flow on views)
     - 0
     - 0
     - 12,401
     - 20.9% of rows
     - `tenth-pass`_
   * - Y12
     - ``m2s_port`` (late change)
     - repair and final again on Y11's route and X7 with 12 ps of hold margin
     - +35.3 (flow)
     - 0
     - +10.8 (FF, flow on views)
     - 0
     - 0
     - 12,398
     - 20.9% of rows
     - `tenth-pass`_
   * - F19
     - flat
     - flat timing on I25, E11 and T30, FAIL: hold -0.06 ps at FF on F17's path
     - +10.19
     - 0
     - +18.93 (SS), -0.06 (FF)
     - 
     - 
     - 
     - 
     - `tenth-pass`_
   * - F20
     - flat
     - flat timing on I25, X7 and Y12, FAIL: hold -0.19 ps at FF on F17's path
     - 
     - 0
     - -0.19 (FF)
     - 
     - 
     - 
     - 
     - `tenth-pass`_
   * - T31
     - ``m2s_port``
     - repair and final again on T29's route with the views' checks derated, hold margin 8 ps
     - +6.3 (flow)
     - 0
     - +7.6 (FF, flow on views)
     - 0
     - 0
     - 12,916
     - 21.4% of rows
     - `eleventh-pass`_
   * - Y13
     - ``m2s_port`` (late change)
     - repair and final again on T29's route and X7, views' checks derated
     - +5.9 (flow)
     - 0
     - +7.7 (FF, flow on views)
     - 0
     - 0
     - 12,914
     - 21.4% of rows
     - `eleventh-pass`_
   * - F21
     - flat
     - flat timing on I25, E11 and T31, budgets from all levels' registers, FAIL: setup -5.03 ps at SS on lnk_valid
     - -5.03
     - -8.08
     - +18.93 (SS), +4.11 (FF)
     - 
     - 
     - 
     - 
     - `eleventh-pass`_
   * - F22
     - flat
     - flat timing on I25, X7 and Y13, budgets from all levels' registers, FAIL
     - -5.48
     - -8.99
     - +4.11 (FF)
     - 
     - 
     - 
     - 
     - `eleventh-pass`_
   * - F23
     - flat
     - flat timing on I25, E11 and T31, budgets from the top's registers, PASS
     - +7.05
     - 0
     - +18.93 (SS), +4.11 (FF)
     - 
     - 
     - 
     - 
     - `eleventh-pass`_
   * - F24
     - flat
     - flat timing on I25, X7 and Y13, budgets from the top's registers, PASS
     - +6.66
     - 0
     - +18.93 (SS), +4.11 (FF)
     - 
     - 
     - 
     - 
     - `eleventh-pass`_
   * - S61
     - ``m2s_port``
     - sign-off --release on T31, FAIL on record only (cell area and setup moved)
     - +6.3
     - 0
     - +7.6 (FF)
     - 
     - 0
     - 
     - 
     - `eleventh-pass`_
   * - S62
     - ``m2s_port`` (late change)
     - sign-off --release on Y13, PASS; IR 1.81%, port skew 45.7 ps
     - +5.9
     - 0
     - +7.7 (FF)
     - 
     - 0
     - 
     - 
     - `eleventh-pass`_
   * - S63
     - ``m2s_port``
     - sign-off --release on T31 again after the record, PASS; IR 1.81%, port skew 46.2 ps
     - +6.3
     - 0
     - +7.6 (FF)
     - 
     - 0
     - 
     - 
     - `eleventh-pass`_
   * - E12
     - ``m2s_egress``
     - final, release run R5 from an empty build folder; netlist equal to E11's
     - +120.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 9,881
     - 54.0%
     - `twelfth-pass`_
   * - X8
     - ``m2s_egress`` (late change)
     - ECO on E12, release run R5; netlist equal to X7's
     - +103.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 9,899
     - 54.1%
     - `twelfth-pass`_
   * - I26
     - ``m2s_ingress``
     - route, release run R5 from an empty build folder; route repair stopped in round 3, 4 pins over 320 ps
     - +7.7
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - not reported
     - 
     - `twelfth-pass`_
   * - S64
     - ``m2s_egress``
     - sign-off on E12 in release run R5 (without --release), PASS
     - +120.3
     - 0
     - +3.8 (FF)
     - 
     - 0
     - 
     - 
     - `twelfth-pass`_
   * - S65
     - ``m2s_egress`` (late change)
     - sign-off on X8 in release run R5 (without --release), PASS
     - +103.8
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 
     - 
     - `twelfth-pass`_

.. include:: first-placement.rst
.. include:: top-scan-enable.rst
.. include:: sustained-rate.rst
.. include:: outline.rst
.. include:: top-backend.rst
.. include:: partition-backend.rst
.. include:: egress-signoff.rst
.. include:: ingress-routing.rst
.. include:: top-routing.rst
.. include:: ingress-closure.rst
.. include:: top-signoff.rst
.. include:: top-grid.rst
.. include:: closure.rst
.. include:: eco-function.rst
.. include:: eco-egress.rst
.. include:: second-pass.rst
.. include:: third-pass.rst
.. include:: fourth-pass.rst
.. include:: fifth-pass.rst
.. include:: sixth-pass.rst
.. include:: seventh-pass.rst
.. include:: eighth-pass.rst
.. include:: ninth-pass.rst
.. include:: tenth-pass.rst
.. include:: eleventh-pass.rst
.. include:: twelfth-pass.rst
.. include:: format-error-count.rst
