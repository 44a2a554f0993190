ingress-closure
---------------

I5 was a trial of the ingress from its scan chains to GDS, in a build folder of its own, aimed at the five sign-off
misses of S4. Its sign-off run covered only slack, clocks and electrical. Two of the misses were closed and three
got worse, so only the scan chain change is kept in the flow. The ingress in the build folder is still I4, which
predates it.

The output miss at ``door0_lane_data[34]`` came from the scan chain. The chain went from the lane register's ``QN``
to the first flop of the next clock net, 76 um away, and that hop hung 22 fF of wire on the functional net (263 ps
of slew, 147 ps from clock to output). On placement estimates the path had passed, so repair never saw it. The
stitching stage now puts a buffer beside the driving flop on every hop of 20 um or more whose net has other loads
(102 in the ingress), and buffers each ``scan_in`` after stitching. The placement stage had buffered only the
inputs that reached logic before the chains existed, which is why ``scan_in[9]`` had none.

The clock slew miss came from the tree builder's split of a region's sinks, at most 60% to one side. The decoder's
compare register lies in two groups 100 um apart, 54 flops against 34, so two flops of the lower group joined a
leaf of the upper one. ``-sink_clustering_max_diameter 40`` did not change that leaf, and
``-clustering_unbalance_ratio 0.8`` did. The port registers behind clock gates were brought within -13 to +27 ps
of their mean at the tree by moving a gate's clock input up one buffer wherever one of its port registers was
more than 30 ps late. Neither survived routing:

.. list-table::
   :header-rows: 1

   * - item
     - I4 (S4, S5)
     - I5
   * - setup at SS, tree stage
     - +10.2 ps
     - +1.9 ps
   * - setup at SS, route stage
     - -51.9 ps
     - -140.5 ps
   * - ``output_setup/func/SS``
     - -55.4 ps
     - passes
   * - ``port_buffers``
     - ``scan_in[9]``
     - passes
   * - ``setup/func/SS``
     - -43.2 ps, 76 endpoints
     - -114.0 ps, 296 endpoints (``csr_addr[3]`` to ``csr_rdata[3]``)
   * - hold at FF
     - passes
     - -19.8 ps, 114 endpoints
   * - clock slew at TT
     - 284.7 ps, 7 pins (decoder)
     - 188.6 ps, 15 pins (link FIFO leaves up to 66 um tall)
   * - port skew at SS
     - 68.8 ps
     - 82.3 ps, 99 of 1,184 registers
   * - slew at SS
     - 18 pins, worst 0.381 ns
     - 3 pins, worst 0.480 ns (a lane copy's buffer 125 um down the east edge)

Between the tree and the route, the clock latency that the route's reports take as the port reference rose by 97 ps in
I5, against 62 ps in I4, so a balance made on placement estimates does not carry through routing. A hold buffer of 110
ps went onto the link FIFO's read pointer during the repair at global route, where hold had read -115 ps, and the
register read path carries a hold buffer on ``csr_addr`` and a buffer with 80 loads whose wire costs 140 ps. A route
slew margin of 30% added 470 buffers, against 222 in I4, and the route's congestion report listed 12 congested places,
against 2 in I4's. The one lane-copy net still at 480 ps needs a bound on wire length, which a margin does not give.

Not run on I5: structure, equivalence, LVS, DRC and the rest of sign-off, which the new buffers and clock edits
touch.
