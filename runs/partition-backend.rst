partition-backend
-----------------

These runs take both partitions from placement through scan stitching and the clock tree towards routing.

Stitching orders each level's flops one clock net at a time, in a serpentine over 5.4 um stripes, and cuts them into
equal chains from ``scan_in[k]`` to ``scan_out[k]``. The ingress has 12 chains of 779 to 780 flops and the egress 6 of
509 to 510, spare flops included. Ordering by location cut the egress's hold buffers after the tree from about 4,300 to
about 1,600. The chains invert, since ``SDFH`` has only ``QN``, and the chain report says so; the shift simulation flushes
every chain of both levels.

The clock tree takes the SRAMs' clock pins off before it is built and hangs them on the nearest register leaf after, then
re-reads the constraints with the tree built and repairs setup and hold at SS and FF together, each with 10 ps of margin.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS SS / FF (ps)
     - hold WNS SS / FF (ps)
     - hold buffers
     - utilization
   * - egress, placement
     - +247 / +321
     - -9.8 / -9.6
     -
     - 51.8%
   * - egress, clock tree (E1)
     - +145 / +283
     - +12.1 / +9.7
     - 2,089
     - 56.9%
   * - ingress, placement
     - +0.3 / +169
     - -10.1 / -17.7
     -
     - 52.2%
   * - ingress, clock tree (I1)
     - +10.0 / +120
     - +17.4 / +9.6
     - 8,333
     - 57.7%

Most of the egress's hold buffers sit on input ports: with a minimum input delay of 0 at the mean clock arrival and 5%
derates, an input needs about 70 ps of delay at the slow corner.

The first egress routes had the SRAMs turned (R90 and R270), with their pins on a horizontal edge. Detailed routing first
stopped with ``DRT-0255 Maze Route cannot find path`` at an SRAM pin edge. With each macro shifted by less than a track
so that its pins lie on the tracks, it ran, but stayed above 4,000 violations through four rounds, nearly all on M4:

::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   EOL                  0     45      8      0    783      0      0      0
   Metal Spacing       40     43    116      0    795      0      0      0
   eolKeepOut           0    198     30      0   2358      0      0      0

The pins are 96 nm apart on M4, which is a horizontal layer, so only an upright edge lets M4 wires reach them along the
tracks. On a turned macro each pin needed a via from M5, and the end-of-line rules between those vias could not be met.
The SRAMs now stand upright along the egress's south edge, each bank's two halves facing each other across a 12 um channel
that holds the bank's logic (E3). Detailed routing then went from 5,610 violations to 994, 844, 90, 2 and 0. The stage
then stopped at fill with ``DPL-0050 No fillers found for SLVTN``, because it offered LVT fill only. With SLVT fill
offered too, the route was run again from global routing (E4): no overflow, detailed routing from 5,610 violations to 0
in six rounds, fill, and the final database, netlists and GDS. With the route's extracted parasitics its setup slack is
+124.5 ps at SS and its hold slack -2.1 ps at FF on one endpoint:

::

   mode func, slow corner: setup WNS 124.5 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps
   mode func, fast corner: setup WNS 274.7 ps, TNS 0.0 ps; hold WNS -2.1 ps, TNS -2.1 ps

signoff has not been run on it yet.

The ingress's global route ran 30 overflow-removal rounds and started a second pass without clearing its overflow, and
was stopped after about 25 minutes (I2). Its 2,096 east-edge lane pins are the first suspect. The ingress has no
routed database yet, and neither partition has a sign-off run.
