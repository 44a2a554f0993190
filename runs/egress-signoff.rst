egress-signoff
--------------

The first ``signoff run signoff/m2s_egress.toml`` read the routed egress of E4 (S1) and failed in 14 checks. Most of
them failed for two reasons of the project's own making:

::

   ERROR rtl          0 of 1 items passed, 4 s
           error run: yosys exited with 1: .../layout/final.v:19506: ERROR: Cannot add cell `\spare_tie_0' because a
           signal with the same name was already created at .../layout/final.v:462.7-462.18!
   ERROR bench        0 of 1 items passed, 31 s
           error run: the bench does not build: %Error-MODMISSING: rtl/ram_32x46.sv:12:3: Cannot find file containing
           module: 'fakeregfile_32x46'

The spare cells' tie cells and their nets had the same names, which a Verilog netlist can't hold, and the egress's
bench (the top's bench, seen through ``u_egress0``) had no model of the ingress's header SRAM. The nets are now
``spare_tie_net_N`` and the model is among the bench's files. The checks that could run found four real faults:

::

   FAIL  electrical   10 of 13 items passed, 49 s
           fail slew/func/SS: 4 pins over; worst u_arbiter/dn_slot_type[0]$_SDFF_PN0_/SI 0.3577 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: in_type[0], in_type[1], in_type[2], in_type[3]
   FAIL  clocks       8 of 10 items passed, 143 s
           fail slew/func/TT: 91.789 ps (at most 60), u_data_buffer/data_present[4]$_SDFF_PN0_/CLK; 22 of 3059 pins over

- Each SRAM's two clock pins had been hung on the nearest register leaf, and slowed that leaf's edges. Each SRAM now
  has a buffer of its own beside it, driven from the net above the nearest leaf, so that it stays at the leaves'
  depth.
- The repairs after the tree and after global routing work with 15% slew and 10% capacitance margins, since the
  extracted wires came out slower than the estimates.
- Inputs that reach logic other than a register get a buffer beside their pin after global placement (13 in the
  egress, 19 in the ingress).

Two changes came with the rebuild. The tree is built with balanced levels across the clock gates, and hold repair
may use the kit's delay cells (``HB*xp67``, otherwise barred with every ``*xp*`` cell). Hold buffers after the tree
fell from 1,814 to 810, and in the ingress from 8,333 to 2,652, where most had sat between the link FIFO's gated
entries.

The rebuilt egress (E5) routed with no overflow and went from 4,755 detailed-route violations to 0. Its flow reports
+104.2 ps setup at SS and +7.9 ps hold at FF with the route's extracted parasitics, 10,029 cells (16.8% SLVT) and 55.7%
utilization. The second run (S2) passed every check but two: the register bus's upper bits (26 constant read bits,
26 unread write bits and three byte strobes), which the register map leaves unused, now listed under ``[[allow]]``,
and the record of figures. The third run (S3) wrote ``runs/signoff.csv``:

::

   figures: ... synth_cells=8595 die_area_um2=5504.5 core_area_um2=5179 cell_area_um2=1905.2 wire_length_um=1.0669e+05
   power_mw=30.831 period_ns=1 setup_slack_ns=0.10592 hold_slack_ns=0.007914 timed_endpoints=13439 exceptions=1
   SIGNOFF PASS m2s_egress: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its timing of paths through the SRAMs rests on their typical-only views, and its power (30.8 mW) and IR drop on the
SRAMs' stated power, so both are estimates.
