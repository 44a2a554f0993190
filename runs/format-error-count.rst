format-error-count
------------------

A one-line fault in the ingress's ``FORMAT_ERRORS`` counter passed every bench run. The counter saturated on bit 15
of its sum instead of bit 16, so it jumped from 0x7FFC to 0xFFFF. No run sent more than a few hundred format errors,
so no read of the register ever came near 0x8000.

The registers run now ends with 16,386 beats whose every slot is a format error, four a beat in 68-byte mode (a data
slot in slot 0 and three data slots that no RwD owes). It reads the register after 8,192 beats (0x8000), after
16,383 (0xFFFC), after 16,384 (65,536 slots, 0xFFFF) and after 16,386 (still 0xFFFF). The run grows from 3,983 to
20,419 edges and from 0.10 s to 0.63 s. The run raises its own watchdog by 20,000 edges. On a copy of the RTL with
``tests/cases/ingress_format_errors_top_bit.patch`` (the fault as a patch) it fails at the first read:

.. code-block:: text

    fail run/test=registers: %Error: m2s_tb.sv:178: Assertion failed in m2s_tb.fail: edge 12167: read of 0x01c:
        0x0000ffff response 0, expected 0x00008000 response 0

With the saturation taken out instead (the count wraps), it fails at the third read, edge 20385, reading 0x00000000
where 0xFFFF is due. Every run of the top's bench passes on the design. ``make function`` passes, with 29 of 30 and
19 of 20 mutants caught (3 min 11 s), and so do the bench, coverage and mutant checks of the ingress's and the egress's
own configurations and ``make eco-bench``. The egress's own mutant run keeps survivors 1 and 104 of the arbiter, as it
does with the bench before this change. The ingress's gate-level runs on its synthesized netlist pass, the registers
run in 0.8 to 1.1 s. The final netlists were not built, so their gate-level runs were not made.

The drop counter next to it (``DROP_COUNT``) has the same structure and the same gap. With the same fault in it
(``drop_sum[15]`` for ``drop_sum[16]``), every run of the top's bench still passes, since no run drops more than a few
hundred requests. It has no test yet.
