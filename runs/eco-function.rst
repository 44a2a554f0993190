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
count of at most 6 flits and an arbiter count of at most 2, the same per case on both (10,915 cycles, 0.2 s). Each mode
now ends with one more case, described under the wait check below. There the frozen arbiter's longest wait is 1 flit in
68-byte flits and 0 in 256-byte flits, and the whole run takes 11,881 cycles.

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

**Bench runs.** The bench now counts the wait at each port in every run and fails above 16 flits. The run ``rwd_wait``
prints ``FIGURE rwd_wait_flits``, the longest count over every port in that run, which signoff reads as
``bench_rwd_wait_flits``.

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
   * - frozen RTL, with ``rwd_wait``
     - ``signoff run signoff/m2s_port.toml --only lock,design,bench --out build/signoff/bench-wait-frozen -j 3``
     - bench 16 of 16
     - the same four, and rwd_wait_flits 6
     - 6 (``rwd_wait``), 5 (``arbitration``)
   * - with the change, with ``rwd_wait``
     - ``make -f scripts/eco.mk eco-bench ECO_SIGNOFF_OUT=build/signoff/bench-wait-eco``
     - bench 16 of 16
     - the same five
     - the same, every run as on the frozen RTL

The first two rows are from before ``rwd_wait`` was in ``design.json``. It is now one of its twelve runs, and of those of
``designs/m2s_egress.json``.

**The wait check on a bad arbiter.** ``make -f scripts/eco.mk test-rwd-wait`` applies
``tests/cases/egress_arbiter_one_header.patch`` to a copy of the RTL and expects the bench's wait check to fail. Its
first version changed only the arbiter, to one that grants one header a cycle. The check did not fail. The
``arbitration`` run stopped first on its own check of RwD position 0, and ``rwd_wait`` reached only 8 flits.

We first added a case at the end of each mode of ``rwd_wait``: limits of 4 Req and 1 RwD, both classes held at their
limits, then an RwD with its data and 200 Req queued behind, and both classes' credits returned every cycle from one
edge. On that arbiter it reached only 5 flits in 68-byte flits. A probe bound into a copy of the bench showed the cause,
which is in the design and not in the stimulus. A port's Req credit loop, from an egress grant through the credit
return to the scheduler's grant and on to the egress queue, is 11 edges, and the queue has 10 entries. After the release
the egress drained its 10 Req in 10 cycles and the next one arrived a cycle later. From then on the scheduler ran out of
credit once in every 11 cycles, so port 0 took 10 Req in 11 cycles and the arbiter granted the RwD in the gap. Whatever
the stimulus, one port takes at most 10 Req in any 11 cycles. The specification's section on sizing notes that a depth
of 10 keeps one Req a cycle for a loop of up to 10 edges. The loop measured here is one edge longer.

The bad input therefore also makes the egress header queues 12 deep, so that one port can take a Req every cycle, as in
the model's counterexample. ``test-rwd-wait`` now runs only ``rwd_wait``, once as it stands and once with ``+flits=256``
(256-byte mode alone), because the first run stops in its 68-byte sweep. The new case checks that Req fill at least 85%
of the beats of its stream. It prints the longest run of beats with a Req, which is 10 on the frozen and patched RTL.

.. list-table:: Longest wait of a ready RwD in ``rwd_wait``, bench count in flits
   :header-rows: 1

   * - RTL
     - 68-byte sweep
     - 68-byte Req stream
     - 256-byte sweep
     - 256-byte Req stream
     - result
   * - frozen, and with the change
     - 6
     - 1
     - 1
     - 0
     - pass, Req in 200 of 223 and 200 of 224 beats, at most 10 in a row
   * - one header a cycle, queues of 10
     - 8
     - 5
     - 2
     - 1
     - pass
   * - one header a cycle, queues of 12
     - 17 (case 1, edge 576)
     - 17 (by hand, edge 508)
     - 9
     - 17 (edge 5596)
     - fails as expected

The last row's stream cases were run by hand on a copy of the bench without the sweeps. ``test-rwd-wait`` (signoff
folder ``build/signoff/test-rwd-wait``) gives::

    FAIL  bench        0 of 2 items passed, 102 s
            fail run/test=rwd_wait: %Error: m2s_tb.sv:175: Assertion failed in m2s_tb.fail: edge 576: port 0: a ready RwD passed over in 17 flits
            fail run/test=rwd_wait,flits=256: %Error: m2s_tb.sv:175: Assertion failed in m2s_tb.fail: edge 5596: port 0: a ready RwD passed over in 17 flits
    test-rwd-wait: the starved RwD is reported in both flit modes

**Mutants.** ``signoff run signoff/m2s_port.toml --only lock,design,bench,mutants --out build/signoff/eco-fn-mut`` on the
frozen RTL left two survivors. Survivor 17 sticks bit 0 of ``owed_now + 5'd4`` at 1 in ``ingress_unpacker``. After an
RwD header slot the count is at least 4 either way and at most three slots follow in the beat, so every slot is accepted
as before and no output changes. It is listed under ``mutants.keep`` with that reason, and the run again
(``eco-fn-mut2``) passed with no mutant in ``ingress_unpacker``. Survivor 103 inverts ``line_done[0]`` in the
scheduler's ``coming_ready``. It can only hold back the second read of a line crossing by a cycle when the line after the
next is not ready, so it delays a data read and changes no order or content. No latency that the specification fixes
covers the data path (its fixed latencies are the Req's dequeue, its read latency bound and the credit bound), so no
cycle-exact check was added for it, and it stays a survivor.

**What failed or was not run.** The wait check has been seen to fail only on an arbiter that grants one header a cycle
with egress queues of 12. With the frozen queues of 10, that arbiter waits at most 8 flits in the bench. Coverage,
gate-level runs and the egress's own configuration (``signoff/m2s_egress.toml``) were not run on either configuration.
The change's size was not measured on the netlist. A generic Yosys synthesis of ``egress_arbiter`` alone goes from 1,469
to 1,636 cells with six more flops. That is the whole module re-mapped, not the cells that the change needs on the
routed database.

**After the review of the change.** A review of the patch and its text found five faults, listed in the design review
under "Review of the late change". The patch now keeps a 4-bit count that stops at 15, so that a ready RwD is passed
over in at most 15 flits in a row. A flag set by an RwD grant and cleared at the flit's end keeps that flit from
counting, and the class priority reads a flop set when the count reaches 15 instead of comparing the count. The patch
adds 44 lines and removes 5, with seven flops where the reviewed patch had six. A generic Yosys synthesis of
``egress_arbiter`` alone (Yosys 0.69, ``synth -flatten``, the same command for all three) gives 1,460 cells and 281
flops for the frozen module, 1,629 and 287 with the reviewed patch and 1,499 and 288 with the revised one. These are
whole-module counts, not ASAP7 cells. ``make eco-rtl eco-lint`` is clean. ``make -f scripts/eco.mk eco-bench
ECO_SIGNOFF_OUT=build/signoff/eco-review-bench`` passes design and bench 15 of 15 with the same four figures as before,
and the bench's longest wait count over its runs is 5 flits, as on the frozen RTL.

No bench run can reach the forced grant, so a unit test of ``egress_arbiter`` alone now runs on the patched copy (``make
-f scripts/eco_unit.mk eco-arbiter-unit``, Verilator, an 8 s build and a run of well under a second). Each case writes
the count from the bench and then makes an RwD ready. The column "RwD, unforced" comes from the same bench with the write of
the limit taken out, run by hand, and shows that each forced case moves the RwD.

.. list-table:: Unit test of the forced grant, revised patch
   :header-rows: 1

   * - case
     - count
     - RwD, unforced
     - RwD, at the limit
     - next Req, positions after the RwD
     - result
   * - 68-byte, first beat, nothing owed, Req ready
     - 15
     - position 1
     - position 0
     - 4
     - pass
   * - 68-byte, first beat, two slots owed
     - 15
     - next flit, position 1
     - position 0
     - 4
     - pass
   * - 68-byte, set after the first RwD's grant
     - 13 / 14
     - position 1 of the third flit
     - 14: position 0 of the third flit
     - 3 / 4
     - pass
   * - 256-byte, fourth beat, nothing owed
     - 15
     - position 7
     - position 6
     - 5
     - pass
   * - 256-byte, last beat, nothing owed
     - 15
     - next flit, position 1
     - position 14
     - 6
     - pass
   * - 256-byte, first beat, one slot owed
     - 15
     - position 3
     - position 1
     - 5
     - pass
   * - 68-byte, RwD limit 1
     - 15
     - position 1
     - position 0, the second RwD held
     - 4
     - pass
   * - 68-byte, no RwD credit
     - 15
     - not granted
     - not granted, 20 Req in 20 cycles
     - every beat
     - pass

``make -f scripts/eco_unit.mk test-eco-arbiter-unit`` applies ``tests/cases/eco_arbiter_late_req_no_force.patch``, which
lets a Req take the position after a forced RwD's header, and the unit test fails as it should. Five of its nine cases
fail, the first with a Req header at position 1 while the forced RwD's four data slots are owed, after which one slot
never leaves. Three more faults were tried by hand and not kept: without the grant flag the cases from 13 and 14 fail,
with the flag set one flit late the case from 14 fails, and with the force not waiting for a ready RwD the case with no
RwD credit fails because Req stops.

``rwd_wait`` was then not yet in ``design.json``. Run by hand from the bench binaries of
``build/signoff/eco-review-frozen`` (frozen RTL) and ``build/signoff/eco-review-bench2`` (revised patch), it passes on
both with ``FIGURE rwd_wait_flits 6`` and the same result in each case. A run from the earlier binary of
``eco-review-bench`` stopped at the bench's own check of the Req stream in its case 16, which that build of the bench had
not yet settled.

**Not run after the review.** The arbiter model was not changed or run again, so its runs with the change still model
the limit of 16 and a flit with an RwD grant counted. The unit test stands outside sign-off and outside the top
Makefile, so coverage and mutants of the new flag and count come from it alone, and neither was measured. Its data side
is a model of the window with no SRAM reads. Timing of the revised patch, gate-level runs and the egress's own
configuration were not run.
