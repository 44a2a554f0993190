eco-function
------------

The late change was asked for because RwD could wait indefinitely behind Req when both classes' credits come back
together. We first ran that case on the frozen design (RTL at d72e303), in the bench and in the arbiter model, and then
wrote the change as ``eco/egress_arbiter.patch``. The frozen arbiter does not starve RwD, but its wait is longer than
the one flit that was expected. In 68-byte flits a ready RwD can be passed over in up to three flits, while data owed to
earlier RwDs fill the generic positions and Req takes each header slot. In 256-byte flits the wait is at most one flit.
The bound of 16 is never reached, so the change's forced grant is unreachable in this arbiter.

**Frozen design, the reported case.** The bench run ``rwd_wait`` sweeps the case on port 0 (Req offered every cycle, both
credits returned in the same cycles, both limits at 1 and at 63, data ahead of or behind the header, six RwDs in a row
ahead of 48 Req, both egress flit modes). The bench's column is its own outside count, which is never below the
arbiter's. The arbiter's column comes from a probe bound into ``egress_arbiter`` in a copy of the bench built outside the
repository, which counts as the change does. The model's column is the bound that its runs prove for that mode and
those limits, with 3 standing for 63. The table is from a version of ``rwd_wait`` with twelve Req after each of three
groups of six RwDs. The final version (two groups, 48 Req each) passes on both configurations, run by hand, with a bench
count of at most 6 flits and an arbiter count of at most 2, the same per case on both (10,915 cycles, 0.2 s).

.. list-table:: Longest wait of a ready RwD, in flits, frozen design
   :header-rows: 1

   * - flits
     - limits (Req, RwD)
     - credits returned
     - RwD data
     - bench
     - arbiter
     - model
   * - 68-byte
     - 1, 1 / 63, 1 / 1, 63 / 63, 63
     - every cycle
     - ahead of the header
     - 3, 3, 3, 3
     - 1, 1, 1, 1
     - 2, 2, 2, 3
   * - 68-byte
     - the same four
     - every cycle
     - behind the header
     - 5, 5, 5, 5
     - 1, 1, 1, 1
     - as above
   * - 68-byte
     - the same four
     - in bursts
     - ahead of the header
     - 2, 2, 3, 3
     - 0, 0, 2, 1
     - as above
   * - 68-byte
     - the same four
     - in bursts
     - behind the header
     - 2, 5, 1, 5
     - 0, 0, 1, 1
     - as above
   * - 256-byte
     - the same four
     - every cycle or in bursts
     - ahead of or behind the header
     - 0 or 1
     - 0 or 1
     - 1

Over the eleven runs of ``design.json`` the arbiter's count reached 3 once (``credits``, port 1, ten RwDs queued ahead of
their data), 2 in ``workload`` and ``arbitration``, and 1 elsewhere. The bench's count reached 5 (``arbitration``).
The model's counterexample at a bound of 2 (68-byte flits, limits 3 and 3) is three RwDs granted in a row with no Req,
leaving seven slots owed, and then a Req at each header slot.

**Model.** ``model/murphi/arbiter.m`` now fills each beat by the RTL's rules: an RwD may be granted in the header slot
while up to eight slots are owed (four after an RwD grant), in either flit mode, with the change behind a constant.
``make model`` (rumur, C with -O2 -mcx16, two threads, build folder of this run):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - seconds
   * - ``credits``
     - pass
     - 2,823,940
     - 104
   * - ``arbiter`` (ingress, scheduler and egress, 68-byte)
     - pass
     - 186,156
     - 167
   * - ``arbiter_order``
     - pass
     - 23,856
     - 14
   * - ``arbiter_one_grant`` (one header a cycle, wait at most 16)
     - fails as expected
     - 30,278
     - 5
   * - ``arbiter_wait`` (68-byte, limits 3, wait at most 3)
     - pass
     - 25,527
     - 12
   * - ``arbiter_wait_limit1`` (limits 1)
     - pass
     - 5,954
     - 2
   * - ``arbiter_wait_late`` (with the change)
     - pass
     - 25,527
     - 12
   * - ``arbiter_wait_256`` (256-byte, wait at most 1)
     - pass
     - 41,096
     - 17
   * - ``arbiter_wait_256_limit1``
     - pass
     - 8,753
     - 4
   * - ``arbiter_wait_256_late``
     - pass
     - 41,096
     - 17
   * - ``arbiter_one_grant_late`` (one header a cycle, with the change, wait at most 16)
     - pass
     - 31,465
     - 14
   * - ``arbiter_one_grant_256_late``
     - pass
     - 67,898
     - 30

By hand, outside ``make model``: a bound of 2 fails in 68-byte flits at limits 3 and 3 (it holds at 1 and 1, 1 and 3, 3
and 1), a bound of 1 holds in 256-byte flits, a bound of 3 holds at limits 4 and 4 (39,872 states), and with one header a
cycle and the change a bound of 15 fails while 16 holds. The arbiter with the change has the same states as the frozen
one, since its count never reaches 16.

**Bench runs.** The bench now counts the wait at each port in every run and fails above 16 flits.

.. list-table::
   :header-rows: 1

   * - configuration
     - command
     - verdict
     - FIGURE lines
     - longest bench count
   * - frozen RTL
     - ``signoff run signoff/m2s_port.toml --only lock,design,bench --out build/signoff/eco-fn-frozen``
     - bench 15 of 15
     - ingress_slot_rate 4.0000, egress_slot_rate 2.0000, read_latency_cycles 13, credit_latency_cycles 2
     - 5 (``arbitration``)
   * - with the change
     - ``make eco-bench`` (``signoff run build/rtl-eco/m2s_port_eco.toml --only design,bench``)
     - bench 15 of 15
     - the same four
     - 5, every run as on the frozen RTL

``rwd_wait`` is not yet in ``design.json``, so signoff did not run it. Run by hand (Verilator, the bench with the probe)
it passes and its per-case results are the same on both configurations.

**Mutants.** ``signoff run signoff/m2s_port.toml --only lock,design,bench,mutants --out build/signoff/eco-fn-mut`` on the
frozen RTL left two survivors. Survivor 17 sticks bit 0 of ``owed_now + 5'd4`` at 1 in ``ingress_unpacker``. After an
RwD header slot the count is at least 4 either way and at most three slots follow in the beat, so every slot is accepted
as before and no output changes. It is listed under ``mutants.keep`` with that reason, and the run again
(``eco-fn-mut2``) passed with no mutant in ``ingress_unpacker``. Survivor 103 inverts ``line_done[0]`` in the
scheduler's ``coming_ready``. It can only hold back the second read of a line crossing by a cycle when the line after the
next is not ready, so it delays a data read and changes no order or content. No latency that the specification fixes
covers the data path (its fixed latencies are the Req's dequeue, its read latency bound and the credit bound), so no
cycle-exact check was added for it, and it stays a survivor.

**What failed or was not run.** ``make test-rwd-wait`` applies ``tests/cases/egress_arbiter_one_header.patch`` (one
header a cycle) and expects the bench's wait check to fail. It does not: the ``arbitration`` run fails first on its own
position check, and ``rwd_wait`` on that arbiter reaches only 8 flits, because the Req stream at the egress has gaps.
The wait check has therefore not yet been seen to fail. Coverage, gate-level runs and the egress's own configuration
(``signoff/m2s_egress.toml``) were not run on either configuration. The change's size was not measured on the netlist.
A generic Yosys synthesis of ``egress_arbiter`` alone goes from 1,469 to 1,636 cells with six more flops. That is the
whole module re-mapped, not the cells that the change needs on the routed database.
