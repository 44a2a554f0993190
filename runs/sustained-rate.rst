sustained-rate
--------------

The first full-design workload run (``+test=workload``) measured ingress 3.949 and egress 1.9485 slots a cycle against
the goals of 4.0 and 2.0. With the header queue depth at 10, its final value, the run gave 3.9662 and 1.9510. The bench
reported about 9% of egress header slots empty and no empty generic slot.

An instrumented copy of the egress showed that at every one of about 90 empty header positions per port, the Req queue
was empty and the RwD at the head was not ready, although 13 to 22 of its data slots were already in the egress SRAM. The
egress counted an RwD as ready only once all four of its data slots were in its eight-slot read window. That window also
held the slots still owed by the RwD being sent, so the next RwD waited. The wait stretched the RwD credit loop to 23 to 26
cycles (31 at most), the ingress ran out of RwD credits for the port about half the time, and its single RwD queue then
held up the other port too.

The egress now counts data slots from the moment they are written to its SRAM. An RwD is ready when its four slots are in
the buffer, four slots are in the window or being read into it, and at most eight slots are owed to earlier RwDs. The bound
of eight keeps the owed-data counter and the 128-slot buffer safe with RwD-only traffic. The window went from four to three
slots per bank.

.. list-table::
   :header-rows: 1

   * - run
     - ``ingress_slot_rate``
     - ``egress_slot_rate``
     - read latency
     - credit latency
   * - B1 (depth 8)
     - 3.949
     - 1.9485
     - 13
     - 2
   * - B2 (depth 10)
     - 3.9662
     - 1.9510
     - 13
     - 2
   * - B3 (readiness fixed)
     - 4.0000
     - 2.0000
     - 13
     - 2

The egress also came out 460 generic cells smaller. Over 20 bench seeds the ingress read 4.0000 on all, and the egress
2.0000 on 16 and 1.9985 to 1.9995 on four (seeds 9, 13, 18, 19), with one to three empty positions in 4,000, all just after
measurement starts while the backlog is still building. The bench's own seed has none.
