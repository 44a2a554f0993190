first-placement
---------------

The first synthesis and placement of both partitions, on the real RTL, set the partition sizes. Scan flop swapping alone
added 11% (ingress) and 15% (egress) of cell area, so we sized each level from its first placement rather than from the
synthesised area plus a margin.

.. list-table::
   :header-rows: 1

   * - level
     - synthesised cells
     - flops swapped to scan
     - placed cells
     - cell / macro / tap area (um2)
     - SLVT share, synthesis to placement
   * - ``m2s_ingress``
     - 43,328
     - 9,355
     - 43,346
     - 6,828 / 2,281 / 75
     - 24.0% to 18.4%
   * - ``m2s_egress`` (depth 10)
     - 9,141
     - 3,303
     - 9,065
     - 1,837 / 936 / 21
     - 22.4% to 16.5%

The ingress is twice its estimate of 21,000 cells. By module the link FIFO with its input register is 6,700 cells (3,731
flops), the dispatch 6,100, the scheduler 4,600, the unpacker 4,500 and its skids 3,500, the eight windows 5,100, the
register read mux 3,800 and the two decoders 3,800. Nothing was added to reach a size. The egress is half of its estimate
of 19,000, even at the largest header queue depth (10), which is the depth nearest the estimate and so the one chosen.

The worst ingress paths at placement:

::

   csr_addr[3] -> u_registers/csr_rdata        +0.9 ps  (three buffer levels, then a 10-level read mux)
   u_link_fifo/read_pointer -> u_unpacker       +75 ps  (6:1 read mux on 530 bits behind a 4-stage buffer tree)
   register -> door0_lane_hit[0]               +147 ps

and of the egress: the arbiter's owed-data state through four buffer levels to the 256-bit ``dn_data`` mux, +303 ps.
Global placement ended at an overflow of 0.099 in both, and a trial global route (outside the flow) had no overflow.
Neither run checked hold, routing or DRC.
