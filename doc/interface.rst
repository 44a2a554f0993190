Interface of the M2S path
=========================

This is what a user of ``m2s_port`` sees at its ports and registers. It is written so that a testbench and a reference model
can be built from it alone. All signals are active high unless the name ends in ``_n`` (or is ``aresetn``). Every port except
the AXI4-Lite group and ``aresetn`` belongs to ``clk``. Bit 0 is the least significant bit, and a slot's 128 bits are bits
``[128*i+127:128*i]`` of its bus.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low
   * - ``lnk_valid``
     - in
     - 1
     - a beat is on ``lnk_data``
   * - ``lnk_data``
     - in
     - 512
     - four 16-byte slots, slot 0 in bits 127:0
   * - ``lnk_slot_type``
     - in
     - 8
     - two bits per slot, slot 0 in bits 1:0 (see `Slots`_)
   * - ``lnk_flit_start``
     - in
     - 1
     - first beat of a 256-byte flit; ignored in 68-byte mode
   * - ``lnk_credit``
     - out
     - 1
     - one beat credit to the link layer
   * - ``crd_req_count``
     - out
     - 3
     - Req credits returned this cycle, 0 to 4
   * - ``crd_rwd_count``
     - out
     - 3
     - RwD credits returned this cycle, 0 to 4
   * - ``crd_data_count``
     - out
     - 3
     - data-line credits returned this cycle, 0 to 4
   * - ``crd_drop_valid``
     - out
     - 1
     - a dropped request's record is on ``crd_drop_*``
   * - ``crd_drop_class``
     - out
     - 1
     - 0 for Req, 1 for RwD
   * - ``crd_drop_opcode``
     - out
     - 4
     - opcode of the dropped request
   * - ``crd_drop_tag``
     - out
     - 16
     - tag of the dropped request
   * - ``crd_drop_ldid``
     - out
     - 4
     - LD-ID of the dropped request
   * - ``dnK_valid`` (K = 0 to 3)
     - out
     - 1
     - a flit beat is on ``dnK_data``
   * - ``dnK_data``
     - out
     - 256
     - two slots, the earlier in bits 127:0
   * - ``dnK_slot_type``
     - out
     - 4
     - two bits per slot, the earlier in bits 1:0
   * - ``dnK_flit_start``
     - out
     - 1
     - first beat of a flit
   * - ``dnK_crd_req``
     - in
     - 1
     - one Req credit returned by downstream port K
   * - ``dnK_crd_rwd``
     - in
     - 1
     - one RwD credit returned by downstream port K
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 
     - 
     - AXI4-Lite write address (``aclk``)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 
     - 
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - AXI4-Lite read data
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains: 3:0 top, 15:4 ingress, then six for each egress in order (``u_egress0`` at 21:16)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - holds the synchronised resets released, so that scan controls every register

The AXI4-Lite port has no ``awprot`` or ``arprot``. ``scan_out`` is 0 in the RTL. Chains are stitched into the netlist after placement.

Slots
-----

A slot is 128 bits and has a two-bit type.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - contents
   * - 0
     - empty
     - nothing; the payload is ignored on input and zero on output
   * - 1
     - Req
     - a Req header in bits 79:0
   * - 2
     - RwD
     - an RwD header in bits 79:0
   * - 3
     - data
     - 16 bytes of an RwD's 64-byte line

A header has these fields. Bits 127:80 of a header slot are ignored on input and zero on output.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - 3:0
     - opcode
     - carried unchanged
   * - 6:4
     - snoop type
     - carried unchanged
   * - 8:7
     - meta field
     - carried unchanged
   * - 10:9
     - meta value
     - carried unchanged
   * - 26:11
     - tag
     - carried unchanged
   * - 72:27
     - address, bits 51:6
     - host physical address of the 64-byte line on input, device address on output
   * - 73
     - poison
     - carried unchanged
   * - 77:74
     - LD-ID
     - carried unchanged
   * - 79:78
     - traffic class
     - carried unchanged

The four data slots of an RwD hold bytes 0-15, 16-31, 32-47 and 48-63 of its line, in that order.

Link interface
--------------

**Credits.** The link layer sends a beat only against a beat credit. ``lnk_credit`` high in a cycle grants one credit. The
link layer samples it at a rising edge and puts the beat on ``lnk_`` so that it is sampled one or two edges later. The ingress
holds six beats, so the link layer may hold at most six credits. While the port is disabled no credit is granted. When the
port is enabled the six credits are granted in the next six cycles, and after that one credit is granted for every beat that
leaves the input FIFO. A beat that arrives without a credit is a protocol error of the link layer, and its effect is undefined.

**68-byte mode.** Every beat is one flit. Slot 0 is the header slot and holds a Req header, an RwD header or nothing.
Slots 1 to 3 hold anything. ``lnk_flit_start`` is ignored.

**256-byte mode.** A flit is four beats, and ``lnk_flit_start`` is high on its first. Its sixteenth slot position (slot 3 of
the fourth beat) is not used and is ignored whatever its type. Every other slot may hold anything. A beat counter restarts at
every ``lnk_flit_start``, so a flit that is cut short is not an error of the ingress.
Nor is a flit that runs on past four beats without ``lnk_flit_start``. Only its fourth beat loses slot 3, and every later
beat is taken whole until the next ``lnk_flit_start``. After a core reset, beats before the first ``lnk_flit_start`` count
as a flit that begins with the first of them.

**Order of data.** The data slots of an RwD follow its header on the link, in order, possibly in later beats. Several RwD
headers may come before their data, and data then fill the lines in header order. Headers of either class may stand between
an RwD's header and its data slots.

**Format errors.** These slots are dropped and counted in ``FORMAT_ERRORS``: a data slot in slot 0 in 68-byte mode, and a data
slot when every RwD header so far has its four data slots. Nothing else is checked.

**Rates.** The ingress takes one beat every cycle. Each class's header path takes one header a cycle, behind a skid that
holds a whole beat of one class, so a beat with several headers of one class is taken at once and only a sustained rate above
one header per class per cycle holds the link off. Data slots are never held off.

Decode and translation
----------------------

Each header is compared with the eight windows. A window hits when it is enabled, its ways and granularity fields are legal,
and ``BASE <= A[51:28] < BASE + SIZE``, where ``A`` is the host address and all values are unsigned. ``BASE + SIZE`` is
formed in 25 bits, so a window may end at the top of the address space and never wraps. The lowest-numbered window that
hits is used.

Within the window, with ``W`` ways (1, 2 or 4, so ``w`` = 0, 1 or 2 interleave bits) and a granularity of ``256 << G`` bytes
(``G`` = 0 to 6), the interleave bits are ``S = A[8+G+w-1 : 8+G]`` (``S`` = 0 for one way), the target port is ``TARGET[S]``,
and the device address is formed in three steps:

1. offset ``O = A - (BASE << 28)``;
2. the ``w`` interleave bits are removed: ``O' = ((O >> (8+G+w)) << (8+G)) | (O mod 2^(8+G))``;
3. device address ``D = O' + (DEV_BASE << 28)``, modulo 2^52.

Bits 5:0 are zero throughout, since addresses are of 64-byte lines.

Example: window 1 with base ``0x2`` (host 0x2000_0000), size 2 (512 MB), device base ``0x1``, 2-way at 256 B over
targets 0 and 1. Host address 0x2000_0100 has ``S`` = 1, so it goes to port 1. Its offset is 0x100; removing bit 8 gives
0x000, and the device address is 0x1000_0000. Host address 0x2000_0200 goes to port 0 with device address 0x1000_0100.

A request that hits no window is dropped. It keeps its place in its class's queue. When it reaches the head, it is removed
without using a lane or an egress credit, and its record (class, opcode, tag, LD-ID) is put on ``crd_drop_*`` for one cycle.
Its credits are not counted on ``crd_*_count``: the sibling's packer returns them with the error completion (one Req credit for
a Req; one RwD and one data-line credit for an RwD). A dropped RwD's data slots are taken and discarded. ``DROP_COUNT`` counts
the drops as they are decoded, and ``DROP_ADDR_LO`` and ``DROP_ADDR_HI`` hold the host address and class of the latest
(the RwD when both classes drop in one cycle).

Queues, scheduling and order
----------------------------

The ingress holds 32 Req headers, 32 RwD headers and 64 data lines. A host that keeps to its credits can't overrun them.
Within a class and a destination port, messages leave in the order in which their headers arrived. Req and RwD are not
ordered against each other, and nor are messages of one class to different ports. An RwD's four data slots always leave the
egress after its header, in order.

Credit return
-------------

``crd_req_count``, ``crd_rwd_count`` and ``crd_data_count`` return credits to the host through the sibling's packer, up to
four of each class a cycle. A Req credit is returned when a Req header leaves the ingress, an RwD credit when an RwD header
leaves, and a data-line credit when the last of an RwD's four data slots leaves. Dropped requests are the exception above.
When the port is enabled, the full pool (32 Req, 32 RwD, 64 data lines) is returned, four of each a cycle, merged with
ordinary returns. The host starts with no credits after a core reset.

``crd_drop_valid`` carries at most one record a cycle. The packer takes every record, and at most 32 Req and 32 RwD records
can be outstanding at the packer, because their credits come back only with the error completion.

Downstream interface
--------------------

Each egress emits flits on ``dnK_``, two slots a cycle. A flit's beats are on consecutive cycles, and ``dnK_valid`` is low
between flits when there is nothing to send.

.. list-table::
   :header-rows: 1

   * - mode
     - beats a flit
     - slot positions
   * - 68-byte
     - 2
     - position 0 is the header slot; positions 1 to 3 are generic
   * - 256-byte
     - 8
     - positions 0 to 14 are generic; position 15 is always empty

A header slot holds a header or is empty. A generic slot holds the next data slot owed by a granted RwD, if there is one,
and otherwise a header or nothing. So an RwD's four data slots take the next four generic positions after its header and
after the data of any earlier RwD, across flits if needed, and header slots in between carry new headers (an RwD among
them). A flit is started only when a
header can be granted or a granted RwD still has data slots to send. Once started it is sent to its end, with empty slots
where nothing can be granted.

**Arbitration.** A Req can be granted when the port is enabled, a Req header is waiting and the Req credits outstanding at
the port are fewer than ``REQ_LIMIT``. An RwD can be granted under the same conditions for RwD, and only once its four data
slots are in the egress and at least four data slots stand in the egress's read window or are on their way into it. An RwD
is granted only with at most eight data slots owed to earlier RwDs; with six or fewer owed, owed data never hold it back.
When both classes can be granted for one position, Req wins. At most one header of each class is granted a cycle, so an RwD
that loses a position to a Req takes the next position of that cycle that may carry a header. A grant debits one credit of
its class in the same cycle.

An RwD that can be granted is passed over in at most 15 flits in a row, so it is granted at least once every 16 flits.
The flits are counted from the last RwD grant at the port, and a flit counts when in one of its beats the RwD at the head
of its queue could be granted and no RwD was granted in the flit. A flit in which no RwD could be granted leaves the count
as it is. A beat whose positions all carry data owed to earlier RwDs passes the RwD over just as a Req does. In 68-byte
flits an RwD can therefore be passed over for a few flits while owed data fill the generic positions and Req take the
header slots. With the late change, an RwD whose count has reached 15 takes the next position that may carry a header
ahead of Req. Without it, the priority above keeps the count at 3 or less in 68-byte flits and at 1 or less in 256-byte
flits.

**Downstream credits.** ``dnK_crd_req`` and ``dnK_crd_rwd`` each return one credit. The egress counts the credits outstanding
per class. A return is counted at the edge after the one that samples it. A grant and a return counted at one edge leave
the count unchanged, except that a return is ignored when the count was zero before that edge (a grant at that edge then
leaves it at one).
A limit written during traffic changes only the bound: with 10 Req credits outstanding and ``REQ_LIMIT`` written from 16 to
4, no Req is granted until the count falls below 4.

Register interface
------------------

The AXI4-Lite slave handles one transaction at a time. It accepts a write when both ``axi_awvalid`` and ``axi_wvalid`` are
high, raising ``axi_awready`` and ``axi_wready`` together for one cycle, and a read when ``axi_arvalid`` is high. A slave
with no transaction in progress raises the readies in the ``aclk`` cycle after it samples the valid signals; when it samples
a write (``axi_awvalid`` and ``axi_wvalid``) and a read together, it takes the write. ``axi_bvalid`` and ``axi_rvalid`` stay
high until taken. ``WSTRB`` is honoured per byte. Address bits 1:0 are ignored. A read or write of an address that holds no
register returns DECERR, with read data 0. A register field that is read-only ignores writes, and undefined bits read 0.

Every transaction is passed to the ``clk`` side with a four-bit tag. The tag advances by one for every request and is reset
only by the core reset. The ``clk`` side holds each response with its tag until the next request replaces it, and the slave
takes a response only when its tag matches the request that it is waiting for.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D32_5301
   * - 0x004
     - ``CTRL``
     - RW1S
     - bit 0 ``ENABLE``: writing 1 enables the port; writing 0 has no effect; only a core reset clears it
   * - 0x008
     - ``LINK_MODE``
     - RW
     - bit 0: 1 for 256-byte flits on the link. A write while the port is enabled is ignored.
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - bits 15:0: requests dropped since reset, saturating at 0xFFFF
   * - 0x014
     - ``DROP_ADDR_LO``
     - RO
     - host address bits 37:6 of the latest dropped request
   * - 0x018
     - ``DROP_ADDR_HI``
     - RO
     - bits 13:0: host address bits 51:38 of the latest dropped request; bit 16: its class (1 for RwD)
   * - 0x01C
     - ``FORMAT_ERRORS``
     - RO
     - bits 15:0: slots dropped as format errors, saturating at 0xFFFF
   * - 0x100 + 16n
     - ``WIN_BASE[n]``
     - RW
     - bits 23:0: host address bits 51:28 of the base (shadow)
   * - 0x104 + 16n
     - ``WIN_SIZE[n]``
     - RW
     - bits 23:0: size in units of 256 MB (shadow); 0 makes the window empty
   * - 0x108 + 16n
     - ``WIN_DEV_BASE[n]``
     - RW
     - bits 23:0: device address bits 51:28 of the base (shadow)
   * - 0x10C + 16n
     - ``WIN_CTRL[n]``
     - RW
     - bit 0 enable; bits 2:1 ways (0 one, 1 two, 2 four, 3 never hits); bits 6:4 granularity ``G`` (7 never hits);
       bits 15:8 targets, two bits each, ``TARGET[0]`` in 9:8
   * - 0x200 + 32k
     - ``EGR_FLIT_MODE[k]``
     - RW
     - bit 0: 1 for 256-byte flits at port k. A write while the port is enabled is ignored.
   * - 0x204 + 32k
     - ``EGR_REQ_LIMIT[k]``
     - RW
     - bits 5:0: Req credits that port k may hold outstanding; takes effect at once
   * - 0x208 + 32k
     - ``EGR_RWD_LIMIT[k]``
     - RW
     - bits 5:0: RwD credits, likewise
   * - 0x20C + 32k
     - ``EGR_REQ_OUT[k]``
     - RO
     - bits 5:0: Req credits outstanding at port k
   * - 0x210 + 32k
     - ``EGR_RWD_OUT[k]``
     - RO
     - bits 5:0: RwD credits outstanding at port k

Every register resets to 0 except ``ID``. ``WIN_BASE``, ``WIN_SIZE`` and ``WIN_DEV_BASE`` write a window's shadow registers,
and writing ``WIN_CTRL[n]`` copies the shadow values and the new control value into the active window in one cycle, so the
decoder never sees half a window. Reads of the first three return the shadow values, and reads of ``WIN_CTRL`` the active one.

Where requests meet
-------------------

- **Two headers of one class in one beat.** Both are taken. They are queued in slot order, which is their arrival order.
- **Overlapping windows.** The lowest-numbered window that hits wins.
- **Window written during traffic.** A header sampled on ``lnk_`` after the first edge that samples ``axi_bvalid`` high for
  the ``WIN_CTRL`` write uses the new window. A header sampled at least 32 ``clk`` cycles before the write's address and
  data were accepted uses the old one. Headers can wait that long in the link FIFO and the skids before they are compared
  (six beats of four headers of one class, taken one a cycle). For headers between the two the order is free, but each uses
  either the whole old or the whole new window.
- **Grant and credit return counted at one edge.** The outstanding count is unchanged unless it was zero (see
  `Downstream interface`_).
- **Limit written during traffic.** Only the bound changes, at once.
- **Flit mode written while enabled.** Ignored, both for the link and for each egress.
- **Enable written twice.** The second write has no effect, and no pool is returned again.
- **Request that hits no window.** Dropped in queue order, as described under `Decode and translation`_.
- **Read and write waiting together on AXI4-Lite.** The write is taken first.
- **RwD and Req both grantable at an egress.** Req wins the position. Since only one Req is granted a cycle, the RwD takes
  the next position in that cycle that may carry a header, if there is one (in 68-byte mode, position 1 of a flit's first
  beat when no data are owed). With the late change, an RwD passed over in 15 flits wins the next such position instead
  (see `Downstream interface`_).

Resets
------

``rst_n`` and ``aresetn`` each pass through a two-flop synchroniser on their own clock and one register in each unit, so
both assertion and release take effect at most four edges of their clock later. Edges are counted from the first that
samples the new level, so with ``rst_n`` first sampled low at edge N, every ``clk`` output launched from edge N+3 on is
quiet; release is counted likewise. A reset must therefore last at least four cycles of its clock. The link layer, the
packer and the downstream ports ignore ``lnk_credit``, ``crd_*`` and ``dnK_`` while ``rst_n`` is low, so what the block
sends in those edges is never counted. The link layer, the sibling's packer and this host's receive state at each downstream
port are reset by the same ``rst_n``.

**Core reset alone** (``rst_n`` low, ``aresetn`` high). All messages in flight are dropped. Windows, limits, flit modes,
counters and ``ENABLE`` return to 0. While it lasts, ``lnk_credit``, ``crd_*_count``, ``crd_drop_valid`` and ``dnK_valid``
are low and ``dnK_crd_*`` are ignored, so no beat, slot or credit is transferred. On the AXI4-Lite side the assertion takes
effect no later than the first ``aclk`` edge at or after the ``clk`` edge at which it takes effect at the other ports. The
release takes effect one ``aclk`` edge later: the slave first samples the valid signals at the second ``aclk`` edge at or
after the ``clk`` edge at which the other ports leave reset. The AXI4-Lite slave holds ``axi_awready``, ``axi_wready`` and
``axi_arready`` low, and completes a transaction that it had already accepted with SLVERR. After the reset the port stays
disabled, granting no link credit and returning no host credit, until software sets ``ENABLE``.

**AXI4-Lite reset alone** (``aresetn`` low, ``rst_n`` high). The transaction in progress is abandoned: its write may or may
not have taken effect, and its response is never given. ``axi_bvalid`` and ``axi_rvalid`` fall, and the ready outputs stay low
while the reset lasts. Registers and traffic are untouched. The tag is not reset, so a response from before the reset is
never taken for a later request.

Latency
-------

Counted with queues empty and credits available, in rising edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - cycles
   * - read request
     - the edge that samples the Req header on ``lnk_``
     - the edge that launches it on ``dnK_``
     - at most 18
   * - ingress dequeue
     - the edge that samples the Req header on ``lnk_``
     - the edge that moves it out of its queue (and so the dequeue)
     - exactly 9, or one more for each ``WIN_CTRL`` write committed during its decode
   * - credit return
     - the dequeue edge
     - the edge that launches its credit on ``crd_req_count``
     - at most 4

Partition ports
---------------

These are for integration and for the RTL. The top connects them by name.

``m2s_ingress``: ``clk``, ``rst_sync_n``, ``port_enable``, ``lnk_*`` as at the top, ``lnk_credit``;
``doorK_lane_type[7:0]``, ``doorK_lane_hit[3:0]`` and ``doorK_lane_data[511:0]`` for K = 0 to 3 (four identical copies of
the four lanes, except that ``doorK_lane_hit[i]`` is high when lane i carries a slot for port K);
``egr_crd_req[3:0]`` and ``egr_crd_rwd[3:0]`` (one credit from each egress, bit K from port K);
``deq_req``, ``deq_rwd``, ``deq_data`` (one credit each); ``drop_valid``, ``drop_class``, ``drop_opcode[3:0]``,
``drop_tag[15:0]``, ``drop_ldid[3:0]``; ``csr_sel``, ``csr_write``, ``csr_addr[8:2]``, ``csr_wdata[31:0]``,
``csr_wstrb[3:0]``, ``csr_rdata[31:0]``; ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``, ``test_mode``.

``m2s_egress``: ``clk``, ``rst_sync_n``, ``port_enable``; ``in_type[3:0]`` and ``in_data[255:0]`` (two lanes, the earlier
in bits 127:0 and 1:0); ``crd_req`` and ``crd_rwd`` (one header entry freed each); ``dn_valid``, ``dn_data[255:0]``,
``dn_slot_type[3:0]``, ``dn_flit_start``, ``dn_crd_req``, ``dn_crd_rwd``; ``csr_sel``, ``csr_write``, ``csr_addr[4:2]``,
``csr_wdata[31:0]``, ``csr_wstrb[3:0]``, ``csr_rdata[31:0]``; ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_en``,
``test_mode``.

The register bus (``csr_``) is a single-cycle request. ``csr_sel`` is high for one cycle for a partition's register, with
``csr_write``, the word address, data and strobes. For a read, the partition drives ``csr_rdata`` on the next cycle and holds
it until its next request. The hub in the top decodes the whole map, so a partition sees only its own addresses.

Lanes carry one slot each, with the slot types above. Every slot on a lane is for one port, so a lane that is not empty has
its hit bit set at exactly one door, and an empty lane at none. At most two lanes a cycle carry slots for one port, and at
most one header of each class. When two lanes carry data slots for one port, the lower-numbered lane carries the earlier
slot. The crossbar station at door K forwards the lanes for port K in lane order, the first on ``in_`` lane 0. A lane's
data bits change only in a cycle in which the lane carries a slot: an empty lane keeps the 128 bits of the last slot that
it carried (unknown until its first slot after reset), so that an idle lane does not toggle its four copies. This differs
from the top's outputs, where an empty slot's payload is zero. An egress grants its credits back one header entry at a
time. The ingress sends an RwD's data slots to a port only after it has debited that port's RwD credit for the header, and
the egress's 128-slot data buffer holds the data of every RwD header that its credits allow.
