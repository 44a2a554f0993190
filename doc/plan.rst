M2S path of a CXL.mem upstream switch port
===========================================

This block carries host-to-device (M2S) traffic for one upstream port of an eight-port memory-pooling switch. Flits come
from the link layer after CRC and FEC checks. The ingress partition unpacks them into Req and RwD messages, decodes each
address against eight windows, translates it to a device address and queues it by class. A slot crossbar in the top level
moves up to four slots a cycle to four egress partitions, one per downstream port. Each egress repacks the messages into its
port's flit format and sends two slots a cycle as downstream credits allow. Freed ingress entries go back to the host as
credits through the sibling block's packer, and software programs the windows and credit limits over AXI4-Lite.

The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). What the block does at its ports and registers is
in the interface specification (``interface.rst``); this document explains how it is built and why.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
     - SRAMs
   * - top
     - ``m2s_port``
     - 1
     - 13,000 cells
     - none
   * - ingress partition
     - ``m2s_ingress``
     - ``u_ingress``
     - 21,000 cells
     - 8 x ``fakeregfile_64x64``, 4 x ``fakeregfile_32x46``
   * - egress partition
     - ``m2s_egress``
     - ``u_egress0`` to ``u_egress3``
     - 19,000 cells each
     - 4 x ``fakeregfile_64x64``

The egress is hardened once and its views serve all four placements.

Data flow
---------

A Req takes this path, one register a step, counted from the edge that samples it on ``lnk_`` (E0).

.. list-table:: Read request path with empty queues
   :header-rows: 1

   * - edge
     - register
     - level
   * - E0
     - link input register
     - ingress, west edge
   * - E1
     - link FIFO entry
     - ingress
   * - E2
     - unpacked slot, header skid
     - ingress
   * - E3
     - window compare (hit vector, interleave select)
     - ingress
   * - E4
     - translated queue entry
     - ingress
   * - E5
     - header queue SRAM write
     - ingress
   * - E6
     - grant of the queue head (port and credit known from flops)
     - ingress
   * - E7
     - header queue SRAM read
     - ingress
   * - E8
     - header registered, lane plan
     - ingress
   * - E9
     - lane register (the dequeue)
     - ingress, east edge
   * - E10
     - crossbar station X1
     - top, spine
   * - E11
     - egress input register
     - egress, west edge
   * - E12
     - egress header queue entry
     - egress
   * - E13
     - output register, loaded through the arbiter's slot mux
     - egress, east edge

So a read reaches ``dnK_`` 13 cycles after it was sampled, against the requirement of 18. A hop into a station or into
the next level's input register counts, which is why the crossbar costs two cycles. The margin of five cycles leaves room
for a second station X2 at a door, which is added only if routed timing needs it. The dequeue at E9 sets ``deq_req``, which
the credit merge in the top registers and puts on ``crd_req_count`` two edges later, within the bound of 4.

Ingress
-------

**Link FIFO and credits.** The link layer turns a credit into a beat within two cycles. A beat sampled at E0 is written at
E1 and leaves at E2, and its credit is registered on ``lnk_credit`` at E2. The link layer samples it at E3 and its next beat
is sampled at E4 or E5. Counting the input register, a credit therefore comes back as a beat at most five edges after it was
granted, so five beats are in flight and a FIFO of six keeps one spare. This is what lets the ingress take a beat every
cycle with the slowest link layer that the interface allows.

**Slot unpacker.** Each beat's four slot types are decoded at once. Headers go to a skid per class that holds a whole beat
of one class (four headers). A beat is taken only when both skids can hold its headers, and one header of each class leaves
its skid a cycle. Data slots are numbered in arrival order. Data slot ``j`` goes to bank ``j mod 4`` of the data buffer at
line ``(j div 4) mod 64``, so the rotation that places a data slot in its line position is a choice of bank, and a line can be
written a quarter at a time with no staging register. Line ``k`` belongs to the ``k``-th RwD header, because the link sends
data in header order.

The skid depth decides whether the link is ever held off. With a workload drawn in blocks of four (two Req and two RwD in
random order), a beat holds at most four headers of one class and the header paths keep up. A depth of two, which takes one
beat with two headers of a class, would hold off the link whenever three Req arrive in one beat.

**Decoder and translator.** The Req and RwD header lanes each compare their address with all eight windows in parallel. The
first stage registers the hit vector and each window's interleave select. The second picks the lowest hit, reads the target
port and forms the device address (offset from the base, interleave bits removed, device base added). Every address fans to
sixteen comparators, so the comparator inputs are registered copies placed near the window registers.

A window is programmed through shadow registers and becomes active in one cycle when its control word is written, so the
decoder never sees half a window. A request that hits no window is still queued, with a drop flag, so that it leaves in its
class's order and its record goes to the packer when it reaches the head.

**Queues and data buffer.** Each class has a 32-entry header queue made of two ``fakeregfile_32x46`` side by side (92 bits).
An entry holds the 80-bit header with its device address, the target port and the drop flag. The data buffer is eight
``fakeregfile_64x64`` arranged as four banks of 128 bits, one per slot position, each with its own read and write address.
It holds 64 lines. Since the host holds at most 32 RwD credits, no more than 32 lines are ever in use, and the data-line
credits never bind first.

**Scheduler.** Four lanes leave the ingress each cycle. At most two carry slots for one port, because each egress takes two
slots a cycle, and at most one header of each class leaves, because each queue is read once a cycle. Single data slots may
share a port's two lanes with a header, so a port can be given two slots every cycle. This matters at full rate: with traffic
to two ports, every lane must be used every cycle. An RwD's data are sent to a port only after its header's credit at that
port was debited, so the egress always has room for them.

A queue head is granted as soon as its port has an egress credit of its class. The port and drop flag of every entry are
also kept in flops, so the grant needs no SRAM read, and the SRAM is read only for the entry that leaves. Data slots never
go from an SRAM straight to a lane. Each port reads its next slots ahead into the two output registers of their bank, up to
four staged slots a port and two reads a cycle, and a port reads its second slot of a bank only when no other port waits at
that bank. A port's two reads may cross the end of a line. At the last bank of a line it reads that slot and the first
slot of its next line in one cycle once the next line is complete, whatever the lines behind that one hold. The staged
slots then fill the lanes that the headers leave, at most two a port. A plain scheme that sends
headers first and then each line as two pairs reached only 3.58 to 3.78 slots a cycle in a cycle model of the workload.

**Lanes.** The lane register drives four copies of its lanes, one out of the ingress's east edge opposite each egress door,
on repeated wiring inside the ingress. The spine has no room for a vertical broadcast of 528 bits, so lanes cross it sideways
only. At each door the lanes leave bit by bit: the four lanes' bit B stand side by side, in bit order from the door's
foot, with the slot types and hits at the middle and the two credit returns at the top. The station's two multiplexers
for bit B then sit beside those four pins, and only their outputs run along the spine, to the egress's ``in_data[B]`` on
the lower half of its west edge and ``in_data[128+B]`` on the upper half, 21.5 um apart. Lane by lane, each lane taking
a quarter of the door, every lane net spanned 20 um or more of the spine, and door 0, where the register bus and read
data run as well, filled M3 and M5 to 82% and kept its routing markers.

Top
---

**Crossbar.** At each egress door the top selects the lanes whose hit bit names that port (at most two) into the station
X1, in lane order, and drives the egress's input. Egress credit returns come back through one register station at the same
door.

**Credit merge.** Dequeue events from the ingress become per-class credit returns on ``crd_``, up to four of each class a
cycle. When software enables the port, the full pool (32 Req, 32 RwD, 64 data lines) is returned through the same counters.
Drop records pass through one a cycle.

**Register path.** The AXI4-Lite slave runs on ``aclk`` and hands each transaction to a register hub on ``clk``, which
decodes the whole map and reaches the ingress, each egress and the top's own registers over the ``csr_`` bus. Because
``aclk`` is ``clk`` divided by two with aligned edges, the two are timed together and the handshake needs no synchroniser. The
slave holds a request stable until a response with its tag appears, and the hub holds each response until the next request
replaces it. The tag is reset only by the core reset and advances for every request, so a response from before an ``aclk``
reset can't be taken for a later request.

Egress
------

Two lanes a cycle enter the input register. Headers go to a queue per class in flops, ``EGRESS_HDR_DEPTH`` entries each
(10). Data slots go to a 128-slot buffer of four ``fakeregfile_64x64`` in two banks (even and odd slots), each with its own
address, so two consecutive data slots in any alignment are written in one cycle. The egress pairs its ``k``-th RwD header
with the ``k``-th group of four data slots that it receives.

The slot-packing arbiter fills two slot positions a cycle. It makes the grant, the per-class credit debit and the
slot-format choice in one cycle, and its grant drives the 256-bit slot mux into the output register. An RwD is granted only
when its four data slots are in the buffer, and the first data slots are prefetched into registers so that the mux never
waits on an SRAM read. The read window holds three slots of each bank. An RwD counts as ready once its slots are written to
the SRAM and at least four are in the window or on their way into it, because the arbiter takes at most two a cycle and a
read takes two cycles. An RwD is granted only with at most eight data slots owed to earlier RwDs; with six or fewer owed,
owed data never hold it back. This bounds the owed-data count and the buffer. An earlier rule that waited for all four slots
in the window left about 9% of header slots empty (see the run records). When both classes can be granted for a position,
Req wins. This is the frozen design's rule. Since the arbiter grants at most one header of each class a cycle, an RwD that
loses a position takes the next one in the same cycle, so the protocol model finds no starvation of RwD behind Req in this
arbiter. It does find it in an arbiter that grants one header a cycle (see `Protocol models`_).

``EGRESS_HDR_DEPTH`` is the parameter that moves the egress's size most. It is a package constant, since a hardened block
takes no parameter override, and it is chosen after the first synthesis (see `Sizing`_).

Rates
-----

.. list-table:: Sustained rates
   :header-rows: 1

   * - traffic
     - ingress, slots a cycle
     - each egress, slots a cycle
   * - 68-byte, Req and RwD in equal numbers
     - 4.0
     - 2.0 with two ports loaded
   * - 68-byte, only RwD
     - 3.75
     - 1.875
   * - 68-byte, only Req
     - 1.0
     - 1.0 at most
   * - 256-byte
     - 3.75
     - 1.875

In 68-byte mode an egress flit has one header slot and three generic slots. With equal numbers of Req and RwD there are 4/3
headers for every four slots, so every header slot can be filled and the rest fill the generic slots. With only RwD, each
message takes five slots, and the generic slots of 16 flits (48) carry the data of 12 RwDs, so 4 of the 16 header slots are
empty and 60 of 64 slots are used (1.875 a cycle). The link has the same format, so with only RwD it brings 15 slots in
every 16 (3.75 a cycle). With only Req, the ingress takes one header a cycle, which already asks
the sibling for a full line of read data every cycle. In 256-byte mode the link brings 15 slots every four cycles, and an
egress sends 15 slots and one empty position every eight.

The sustained rates are measured on the equal mix in 68-byte mode, drawn in blocks of four messages (one Req and one RwD to
each of two ports, in random order) through a 2-way window, one pair of ports at a time. Each port then takes two slots a
cycle and the link offers four.

Memories
--------

All SRAMs are 1R1W on ``clk``, with ``rclk`` and ``wclk`` on one net, behind the wrappers ``ram_64x64`` and ``ram_32x46``.
The kit's simulation models have the wrong ports, so the project has its own (``rtl/sim``). Read data appear 240 ps after
the read edge (218 ps in the typical Liberty, derated by 10%), and every input needs 50 ps of setup and hold, which takes a
few hold buffers on each input. The macro pins are all on the left edge on M4, so the macros are placed with that edge
towards the logic that they serve.

.. list-table:: Memories
   :header-rows: 1

   * - memory
     - macros
     - organisation
   * - ingress header queues
     - 4 x 32x46
     - two per class, 32 entries of 92 bits
   * - ingress data buffer
     - 8 x 64x64
     - four banks of 128 bits, 64 lines
   * - egress data buffer (each)
     - 4 x 64x64
     - two banks of 128 bits, 128 slots

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the AXI4-Lite slave
   * - ``aclk``
     - ``aclk``
     - 2.0 ns
     - 10 ns
     - the AXI4-Lite slave

The switch's clock unit makes ``aclk`` by dividing ``clk`` by two, with rising edges aligned at the block's boundary. In
``shift`` mode ``test_mode`` and ``scan_en`` are 1, both clock ports carry the 100 MHz scan clock, and capture uses it too.
Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and nets and 10% on the SRAMs, whose
only timing view is typical.

Each reset passes as data through a two-flop synchroniser on its own clock (``rst_n`` on ``clk``, ``aresetn`` on ``aclk``),
so assertion reaches the logic synchronously too and no register sees a reset edge between clock edges. ``test_mode`` then
holds both released, so scan controls every register. Each partition takes the core synchroniser's output as an ordinary
synchronous input and registers it once inside. The top's own logic (credit merge, crossbar stations, register hub) takes
one register of its own, so every unit leaves reset on the same edge. The AXI4-Lite slave and the hub's tags take the core
reset from one ``aclk`` register, fed with the AND of the synchroniser's output and the top's register. No register has an
asynchronous reset, because no ASAP7 scan flop has one.

``rst_n`` is the port's core reset. The link layer, the sibling's packer and this host's receive queue and credit state at
each downstream port are reset by the same signal, so every credit counter on both sides of every interface starts at zero.
The shared downstream link layers are not reset, so a core reset of one host's port leaves the other hosts' traffic alone.
What each reset does at the ports is in the interface specification.

Test and clock gating
---------------------

Every register except the synchroniser stages is scanned. Flops are swapped to ``SDFH`` cells and stitched by location
after placement by the project's own scripts, because OpenROAD's ``scan_replace`` fails on ASAP7. Chains stay within one
clock domain, hold at most 800 flops and are balanced within 10% inside a level. Each level's chains come out on its own
ports and reach the top's ``scan_in`` and ``scan_out`` (4 chains for the top, 12 for the ingress, 6 for each egress).

The stitching takes the flops one clock net at a time (each clock gate's output, then the free clock), nets in order of
their flops' centre, and each net's flops in a serpentine over 5.4 um stripes of the core. The chains are cut from that
order in equal lengths. Neighbours in a chain then mostly share a branch of the clock tree, and the egress needed about
1,600 hold buffers after the tree where a plain serpentine over the whole core had needed about 4,300. ``SDFH`` has only
an inverted output, so a chain of odd length inverts what it shifts. The stage's chain report gives each chain's length, first and last flop and whether it inverts.
Spare flops are stitched too, so a flop that a later change takes into use is already scanned. The top's 96 ``aclk``
flops are too few for a balanced chain of their own, so its first chain runs through them and on into ``clk`` flops. This
breaks the one-domain rule for that chain. The two clocks are edge-aligned and both carry the scan clock in shift, so the
step between them is timed like any other path, but a chain per domain remains the aim.

Clock gates sit behind the ``clock_gate`` wrapper around the kit's ICG cell, with the test enable on ``scan_en``. Each level
gates the clocks of its wide register groups: header queue entries, crossbar stations, the link FIFO and the window
registers. A gated group with a reset has the reset in its gate's enable, because a synchronous reset needs a clock edge.
Valid bits stay on free-running clocks.

The ingress's gated groups are spread over its whole height (a link FIFO entry is 531 flops along the west edge), so
its clock tree stage copies each gate beside every group of at most 20 of its flops within 30 um, on the same enable
and test enable. Each gated leaf then hangs at the depth of a free-running one, where one gate with a tree of its own
below it had clocked its flops 100 to 200 ps late once routed. The 61 gates of the RTL become 579 cells. The tree is
built for the clock port's net alone, with the copies among its sinks, and each copy is an ``ICGx5`` that drives its
flops directly. With a tree built below every copy as well, the clock took 1,704 more buffers and 507 dummy loads, and
the routed ingress stood at 53.8% utilization against its 52%.

Floorplan
---------

The outline is a rectangle about 1.5 times as tall as wide (1.45 to 1.55). Ingress and credit return are on the west
edge, AXI4-Lite on the south, and the egresses stack along the east edge, each with its port on that edge.

.. list-table:: Floorplan
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - size (um)
   * - die
     - 0 to 188.75
     - 0 to 289.44
     - 188.75 x 289.44
   * - south strip
     - 0 to 188.75
     - 0 to 20
     - 188.75 x 20
   * - west port strip
     - 0 to 4
     - 20 to 289.44
     - 4 wide
   * - ``u_ingress``
     - 4 to 80.03
     - 21.59 to 289.16
     - 76.03 x 267.57
   * - spine
     - 80.03 to 92.03
     - 20 to 289.44
     - 12 wide
   * - ``u_egressK``
     - 92.03 to 184.75
     - 20 + 69.29K to 81.29 + 69.29K
     - 92.72 x 61.29
   * - channels between egresses
     - 92.03 to 184.75
     - 8 each
     -
   * - east port strip
     - 184.75 to 188.75
     - 20 to 289.44
     - 4 wide

The die is 1.53 times as tall as wide and covers 54,632 um2. The ingress, 1.6 um shorter than the egress stack, is
aligned with the stack's top, since a strip of top rows under 1 um tall above its halo could not be joined to the power
grid. The figures come from the partitions' outlines and the
strips around them (flow/m2s_port/outline.tcl), and the floorplan refuses partition views of any other size.
The spine is 12 um, the most that the specification allows between partitions, because at 10 um the top's global
route did not converge: about 550 nets cross each egress's height there, and over the partitions the top has only M7, a
third of which is reserved. The first cut in the architecture (168 x 252 um) assumed 21,000 cells for the ingress, which
came out at 43,000 placed cells, mostly the six-beat link FIFO and input register in flops, the window registers and the
register read path.

Outline ceilings
~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze as a ceiling on each level's die area, which sign-off holds as a goal. A
partition's ceiling is the area that its utilization target gives for the frozen design's routed standard cells with
taps, plus 3% of those for closure buffers, and its SRAMs, with the margin from core to die that the partition had at
the freeze. The top adds the spine, channels and strips of the freeze's floorplan (12,821 um2) to the partitions at
their ceilings.

.. list-table:: Outline ceilings
   :header-rows: 1

   * - level
     - cells and taps, routed at freeze (um2)
     - SRAMs (um2)
     - core at the target (um2)
     - die ceiling (um2)
     - die (um)
     - core utilization at freeze
   * - ``m2s_ingress``
     - 7,685
     - 2,281
     - 19,609 at 52%
     - 20,350
     - 76.03 x 267.57 (20,344)
     - 50.8%
   * - ``m2s_egress``
     - 1,948
     - 936
     - 5,449 at 54%
     - 5,800
     - 92.72 x 61.29 (5,683)
     - 53.9%
   * - ``m2s_port``
     -
     -
     -
     - 56,400
     - 188.75 x 289.44 (54,632)
     -

Utilization is judged on the routed partition, standard cells, taps and SRAMs over the core, at most the target once
rounded to a whole percent. Hold and repair buffers count, so skew is best fixed in the clock tree.

Shape
~~~~~

At the freeze the die was 196.47 x 276.48 um, 1.41 times as tall as wide. The partitions then stood at 94.82 x 58.05 um
(egress) and 76.03 x 256.23 um (ingress), and the east port strip was 9.61 um wide so that it held both straps of the
first M7 period beyond the egresses. Two changes bring the ratio to 1.53 at about the same area.

- The partitions grow taller at their ceilings. The ingress keeps the width at which it routed, because sized for
  placement alone (71.44 um wide) it held global-route overflow on M3 and M5 across its middle, where all its vertical
  traffic crosses. Its height is the most that its ceiling allows.
- The east port strip is 4 um, like the west one, and the die's width is no longer whole M7 periods. The egress is
  92.72 um wide so that the egresses' east edge (184.75 um) plus the strip ends before the twentieth band starts at
  188.8 um. The power grid then puts one extra strap of each net over the strip's rows.

An egress 90 um wide and 57.5 um tall would also give the shape, but its core (4,861 um2) would hold the freeze's cells
at 59%, against the 54% target. With an egress stack of ``4h + 24`` um and the ingress beside it, each um of egress
height adds 4 um to the die's height, so a taller egress at a narrower width moves the ratio fastest.

The ingress takes link beats on its west edge, with the FIFO and unpacker along it. The decoders sit at mid-height,
where the header fields of all four slots meet. The data SRAMs form a column with their pins towards the datapath. The
header SRAMs stand in a row along the north edge above that column, each queue's two halves facing each other across a
12 um channel. The scheduler and lane register lie along the east edge, with the four lane copies leaving opposite the
four doors. An earlier floorplan put the header SRAMs at mid-height on the east edge, where they covered the second and
third doors: those lanes could cross them only on M6, and global routing kept overflow beside them. In each egress the SRAMs stand upright along the south edge, each bank's two halves facing each other with their
pins across a channel that holds the bank's logic. The spine holds the crossbar stations at each door and carries the register bus, resets and scan lengthwise. The south strip holds the AXI4-Lite slave, the register hub,
the reset synchronisers and, at its west end, the credit merge. Channels between partitions are at most 12 um wide (the
spine 12 um, the channels between egresses 8 um).

Routing and power
-----------------

Partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry power only. The chip's own buses pass over the block, so one
third of the M7 tracks across the whole outline are reserved for them: a band 3.328 um wide (52 of the 150 M7 tracks of a
period) in every 9.6 um, counted from the die's west edge and running the full height, in which the top puts no wire or via
of any net. Each band starts 6.4 um into its period (6.4 to 9.728 um, 16.0 to 19.328 um and so on), so that the first period
starts with an M7 strap over the west port strip. The die's last, partial period (182.4 to 188.75 um) holds no band, so a
band takes two tracks more than a third of its period. The 19 bands then hold 988 of the die's 2,949 M7 tracks (33.5%),
where a third is 983 and bands of 3.2 um would hold 950 (32.2%). The top's floorplan check counts the tracks whose centre
lies in a band against a third of the die's tracks. Interleaving the bands keeps M7 straps over every part of the die, so
that M8 can feed the partitions' M6 supply pins everywhere. A single band over the eastern third would leave half of each
egress without a feed.

Each partition's clock tree is built of ``BUFx12`` with its wires estimated on M5, since the kit's default estimate is
for far more resistive wire. The SRAMs' clock pins are taken off the clock before the tree is built and joined to the
nearest leaf of the register tree afterwards. Otherwise the tree builder gives them a tree of their own, clocked well
ahead of their registers. The port budgets are read again once the tree exists, because they count from the registers'
mean clock arrival. Setup is then repaired with a margin of 10 ps and hold with one of 10 ps, at the slow and fast corners
together. The hold margin covers flat timing, which reads a partition's hold a few ps worse than the partition alone.
Global routing allows no overflow, and the partitions are repaired once more on its parasitics before detailed routing.
Routed wires come out slower than those estimates (the ingress lost 77 ps of setup between the two), so the top has
a repair stage after detailed routing, on its extracted wires. It splits any clock leaf whose sinks span more than
50 um (width plus height) by copying its buffer beside each far group, repairs slew, sizes cells on the failing setup
paths and then swaps what still fails from LVT to SLVT, and repairs hold. A swapped cell keeps its footprint and its
wires, and only the nets of new, moved and resized cells are routed again. The same stage on the ingress improved its
setup from -64.2 to -19.0 ps once routed again, but on the final ingress the router stopped on a pin without access
point (DRT-1231), so the ingress goes to its final stage as routed. The egress has no such stage, because it was signed
off as routed and the late change starts from that database.
The kit's technology LEF has no antenna rules, so the antenna check is expected to be empty.

The ingress's ``clk`` port is at the middle of its south edge, and the tree's root buffer stands about 140 um above it,
at the centre of the tree's first level. The port's own driver left 340 ps of slew at the root's input at SS, so a
``BUFx12`` beside the port drives that wire. Its delay is common to every register. The register read data registers
(``u_registers/csr_rdata``) capture the read path from ``csr_addr``, whose input budget counts from the registers' mean
clock arrival. When the tree reaches them well ahead of that mean, the path loses the difference, and on the routed
ingress it was 93 ps. Their output budget counts from the same mean, so a later clock there costs the outputs nothing
that their budget gave them. Each leaf that reaches them therefore gets one more ``BUFx4`` beside them, driving them
alone, at most three stages. Once the tree is built, on estimated wires, this is done while their mean arrival lies more
than 50 ps ahead of the level's. In the ingress's repair after routing, on extracted wires, it is done until they lie at
least 10 ps after it, because sign-off's derates on the part of the tree that they do not share with the reference
register cost the path about 70 ps more than the skew alone. The paths into them keep 8 ps more hold margin in that
repair than the rest, since their new clock nets are still estimated there.

The top's clock tree is built for its own registers and gates, and each partition's clock pin gets a branch of its own
from a buffer beside the clock port, delayed until the registers in the partition's timing view are clocked with the
top's. The repair stage checks that balance again against the partitions' present views. It also gives the credit merge,
which lies 30 um from the clock port in the die's south-west corner, a branch of its own from the port, delayed to the
mean arrival of the top's registers. The tree had fed it from a leaf 175 um up the spine, and its ``crd_`` registers came
150 ps after that mean, three times the port skew allowed.

The top reads each partition through timing views written one corner a session from the partition's routed database
and its parasitics, with an SDC that sets no driving cell, since ``write_timing_model`` counts a clock port's driver
into every arc. ``write_timing_model`` also leaves the derates out of the setup and hold values at the inputs, and the
top derates only a view's delay arcs, so those values are written again from the partition's derated timing in the same
session (``flow/m2s_port/view_checks.tcl``): at FF the ingress's input hold values grow by 15 to 22 ps, the egress's by 8
to 12 ps. The top's repair after routing keeps 8 ps of hold margin. What still lies between the views and flat timing is
the slew at the partitions' pins, which the views take as an ideal edge (about 2 ps at the ingress's clock pin at FF).

At the top, clock nets are routed on M4 to M7, like the partitions' trees estimated on M5. M5 and M7 are kept clear for
0.1 um beside each partition's side edges, because a via from the first track there down or up to M6 overhangs the
partition's M6 obstruction. M6 itself stays open, since some lane pins on M6 end at the ingress's edge.

The SRAM pins are 24 nm squares at a 96 nm pitch on M4, and the router reaches one only where a track passes through
its centre. Each SRAM is moved by less than a track pitch from its place on the row grid, so that every pin lies on an
M4 track. No SRAM is turned. On a turned SRAM every pin needs a via from M5, and the M4 end-of-line rules between those
vias kept the egress's detailed routing above 4,000 violations through four iterations.

Each partition has its own grid (M1 rails, M2 follow-pins, M5 and M6 straps) with supply pins on M6. Each SRAM's macro grid
crosses its M4 supply stripes at right angles whatever its orientation. The top has an M8 and M9 mesh, and M7 straps outside
the reserved bands join the partitions' M6 pins and the top's own cell grid. Bumps on a 50 um grid, VDD and VSS alternating,
feed M9, each modelled as points spread over its 16 um pad. The 3% static drop allowed per rail is shared out as 2% for the
top's grid and 1% for each partition's, because the drops add. The SRAMs are counted at 1.2 mW (64x64) and 0.8 mW (32x46),
which are estimates.

Protocol models
---------------

The credit and ordering rules are the block's main job, so two small Murphi models were checked before the RTL
(``make model``, outside CI, about six minutes on two threads with the late change's runs).

The first covers messages and credits: link beats against beat credits, the per-class ingress queues with their data lines,
egress credits, downstream credits with a limit that software can change, credit return to the host including the pool at
enable, a request that hits no window, and a core reset at any time. It is cut to one Req credit, two RwD and two data-line
credits, a one-beat link FIFO and one egress entry per class. It checks credit conservation at every interface, queue
overflow, order, data staying with its header, and that every state can drain.

The second runs the ingress scheduler and the egress arbiter cycle by cycle in either flit mode, with one register stage
standing for the lane register, the station and the egress input register. Drops, resets and limit writes are left to the
first model. It checks the lane rules, credits at both ports, data order against headers and the flit format.

What they settled:

- A dropped RwD waits at its queue head until its data line is full before it is removed. Removed earlier, its line is freed
  while the host still owes the data, which then land in a later RwD's line.
- An RwD's data slots follow the data of earlier RwDs, and an RwD header may be granted while earlier data are still owed.
  Otherwise a port carrying only RwD reaches 10 of 12 slots instead of 15 of 16.
- A flit also starts when a granted RwD still owes data slots, or its last slots would wait for the next header.
- With one header of each class granted a cycle, a ready RwD is passed over in at most three flits in 68-byte mode, while
  data owed to earlier RwDs fill the generic positions and Req takes each header slot, and in at most one flit in
  256-byte mode. The first model of the arbiter granted an RwD only with nothing owed and showed one. With one header a cycle,
  Req arriving every cycle with credits returned every cycle hold an RwD back for good (the model's counterexample: port 0,
  ``REQ_LIMIT`` 2, one RwD with its data in the egress, then a Req and a Req credit every cycle; after 16 flits the RwD is
  still waiting). The bench replays this case and checks that this arbiter grants the RwD within its first ready flit.
- The egress data buffer needs no credit of its own, since each RwD header credit brings room for four slots.

Partition budgets
-----------------

The partitions' port budgets come from the top's. Where a partition port faces a top port, the top's port buffer and its
wire across the 4 um port strip are added to the outside delay (34 to 53 ps measured at placement, taken as 60 ps). Where
a partition port faces a register in the top (a crossbar station, the credit merge, the register hub), the cycle is split
evenly, 500 ps on each side. One egress budget serves all four placements, because every egress sits the same distance from
its station and its port strip. The scan ports are timed at ``clk`` in ``func`` too. The ingress's scan outputs face the
top's ports on the south edge and follow the rule for such ports. The egress's keep the 500 ps of their signed-off
constraints, and the top puts a repeater beside each egress scan output that fails, because those pins are 200 um and
more from the south edge. The top's repair stage counts an output as failing within 30 ps of its budget, since it
judges the outputs with its changed nets still estimated. It puts the same repeaters on every scan input into a
partition, and the buffers already on those paths and on the failing outputs' paths take the repeaters' cell
(``BUFx12f`` in SLVT), since flat timing found the longest of them short where the partitions' views passed them.

.. list-table:: Partition budgets in ``func`` (max delay outside the partition, from the mean clock arrival)
   :header-rows: 1

   * - top budget
     - partition ports
     - budget (ps)
   * - ``lnk_*`` input 400 ps
     - ingress ``lnk_*`` inputs
     - 460
   * - ``lnk_credit`` output 550 ps
     - ingress ``lnk_credit``
     - 610
   * - ``dn*`` output 500 ps
     - egress ``dn_*`` outputs
     - 560
   * - ``dn*`` credit input 450 ps
     - egress ``dn_crd_*``
     - 510
   * - ``crd_*`` output 550 ps, from the credit merge's registers
     - ingress ``deq_*``, ``drop_*``
     - 500
   * - crossbar station
     - ingress ``door*``, ``egr_crd_*``; egress ``in_*``, ``crd_*``
     - 500
   * - register hub
     - ``csr_*``, ``port_enable`` of every partition
     - 500
   * - core reset synchroniser in the top
     - ``rst_sync_n``
     - 400
   * - ``scan_out`` output 500 ps in ``func``
     - ingress ``scan_out*``
     - 560
   * - scan shift, 4 ns of 10 ns
     - every port in ``shift``
     - 4,000

All minimum delays are 0, and every port has the top's driver (``BUFx4_ASAP7_75t_L``) and 10 fF of load.

Sizing
------

``EGRESS_HDR_DEPTH`` can be 4 to 10. After the first synthesis it is set to the value, among those that still meet the
rates, whose cell count comes nearest the estimate of 19,000 cells. Every depth met the rates in the egress's own unit
run, and the egress stays far under its estimate at every depth, so the largest depth is the nearest:

.. list-table:: Egress size by header queue depth (Yosys, before scan and repair, first egress RTL)
   :header-rows: 1

   * - depth
     - cells (generic)
     - flops
     - ASAP7 cells, mapped
   * - 4
     - 7,508
     - 2,322
     - 5,744
   * - 8
     - 9,467
     - 2,974
     - 6,831
   * - 10
     - 10,455
     - 3,300
     - 7,524

``EGRESS_HDR_DEPTH`` is therefore 10. A deeper queue also covers a longer credit loop: with Req only, a depth of 10 keeps
one Req a cycle for a round trip of up to 10 edges.

RTL freeze
----------

The RTL, bench and models are frozen at commit d72e303. A later RTL change needs a reason from a report, a review or a
failing test, and the late arbitration change is made as an ECO on the frozen egress. Measured at the freeze:

.. list-table:: Size at RTL freeze
   :header-rows: 1

   * - level
     - synthesized cells
     - cells after routing
     - standard-cell area (um2)
     - SRAM area (um2)
   * - ``m2s_ingress``
     - 42,799
     - 48,783
     - 7,589
     - 2,281
   * - ``m2s_egress``
     - 8,595
     - 10,029
     - 1,905
     - 936
   * - ``m2s_port`` (own cells)
     -
     - 11,475 after the clock tree
     - 1,368 after the clock tree
     -

Late change
-----------

The late change makes sure that an RwD that can be granted is passed over in at most 15 flits in a row, so that it is
granted at least once every 16 flits. It is made on the frozen egress: the RTL change is a patch in ``eco/``, which
``make eco-rtl`` applies to a copy of ``rtl/``, so the frozen RTL, scripts and databases still rebuild as they are.
``make eco-bench`` runs every bench run on that copy.

The arbiter counts the flits in which a ready RwD is passed over. An RwD is ready when it has a credit, its four data
slots are in the egress, at least four data slots stand in the read window or are on their way into it, and at most
eight data slots are still owed to earlier RwDs. A flit counts when the RwD at the head of its queue is ready in one of
its beats and no RwD is granted in the flit. Each RwD grant clears the count, and a flit in which no RwD is ready leaves
it as it is. When the count reaches 15 a flag is set, and while it is set a ready RwD takes the next position that may
carry a header ahead of Req. Only a ready RwD is counted and forced, so the forced grant never debits a credit or sends
data that are not there. The class priority reads the flag and not the count, so the grant path to the slot mux and the
credit debit gains one gate and no compare. The change adds seven flops (the 4-bit count, which stops at 15, the flag,
one bit for an RwD passed over and one for an RwD granted in the flit in progress) and two terms in the class priority,
all inside ``egress_arbiter``, and leaves the egress's ports as they are.

In this arbiter the forced grant is never reached. A ready RwD is passed over in a beat when a Req takes the last
position of the beat that may carry a header, or when data owed to earlier RwDs fill both positions. Owed data grow only
with an RwD grant, which clears the count, so while an RwD waits they drain at up to two slots a beat. In 68-byte flits
a ready RwD finds at most six slots owed at a flit's first beat and seven at its second. From seven at the second beat,
with a Req at every header slot, the owed data fill that beat and the generic positions of the next flit, and the last
slot leaves at position 2 of the flit after, whose position 3 goes to a Req. The RwD is passed over in three flits and
takes position 1 of the fourth. In 256-byte flits every position but the last may carry a header, and the owed data
drain within a few beats. A Req can still win the position after the last owed slot, also in the next flit. For example,
with a Req in every cycle, a Req at position 10 and an RwD A at position 11, and RwD B ready from the next beat, A's
data take positions 12 to 14 and position 0 of the next flit, a Req takes position 1 and B takes position 3, after one
flit counted. When the change was planned we expected a count of at most 1, which holds for 256-byte flits only.

The arbiter model shows these bounds. For these runs it takes the egress alone, fed in any cycle with headers of either
class (three entries a class) and data pairs, and returns downstream credits in any cycle. The wait is a ghost count kept
as the change kept it before its review, with a limit of 16 and with a flit in which an RwD was granted counted when a
later RwD was passed over in it. That count is never below the one defined above, so the frozen arbiter's bounds of 3
and 1 hold for it too. The runs with the change model that earlier version and were not repeated for the limit of 15.

.. list-table:: Arbiter model runs of the RwD wait
   :header-rows: 1

   * - run
     - arbiter
     - flits
     - limits (Req, RwD)
     - invariant
     - result
   * - ``arbiter_wait``
     - frozen
     - 68-byte
     - 3, 3
     - wait at most 3 flits
     - holds (fails at 2)
   * - ``arbiter_wait_limit1``
     - frozen
     - 68-byte
     - 1, 1
     - wait at most 3 flits
     - holds
   * - ``arbiter_wait_late``
     - with the change
     - 68-byte
     - 3, 3
     - wait at most 3 flits
     - holds, same states as the frozen arbiter
   * - ``arbiter_wait_256``, ``_limit1``, ``_late``
     - as above
     - 256-byte
     - 3, 3 or 1, 1
     - wait at most 1 flit
     - holds
   * - ``arbiter_one_grant``
     - one header a cycle
     - 68-byte
     - 3, 3
     - wait at most 16 flits
     - fails: RwD starves
   * - ``arbiter_one_grant_late``, ``_256_late``
     - one header a cycle, with the change
     - both
     - 3, 3
     - wait at most 16 flits
     - holds (fails at 15)

The model leaves out the egress's data window. Its RwD is ready as soon as its slots are in the buffer and the owed
bound allows, where the RTL also waits for the window's SRAM reads, so the window's timing can delay a ready flag but
is not checked. It also leaves out the ingress, the registered flags of the header queues and credit counters, limit
writes and resets. A limit of 3 is the model's largest.

Since no bench run reaches the forced grant, a unit test of ``egress_arbiter`` alone runs on the patched copy
(``make -f scripts/eco_unit.mk eco-arbiter-unit``, Verilator). Its bench feeds the arbiter headers of both classes, data
slots and credits, sets the count from the bench in a chosen beat and then makes an RwD ready. It checks the forced RwD's
position, that each beat returns one credit of a class for each header of that class it carries, that every RwD's four
data slots take the next generic positions in order and all leave, that the count clears with the grant and where the
next Req goes.

.. list-table:: Unit test of the forced grant
   :header-rows: 1

   * - case
     - count set to
     - RwD without the limit
     - RwD at the limit
   * - 68-byte, first beat, nothing owed, Req ready
     - 15
     - position 1
     - position 0, its data at 1 to 3 and at position 1 of the next flit
   * - 68-byte, first beat, two slots owed to RwD A
     - 15
     - position 1 of the next flit
     - position 0, ahead of the Req, its data after A's
   * - 68-byte, A granted, B passed over in the next flit
     - 14 or 13, after A's grant
     - position 1 of the third flit (from 13)
     - position 0 of the third flit (from 14)
   * - 256-byte, fourth beat, nothing owed
     - 15
     - position 7
     - position 6
   * - 256-byte, last beat, nothing owed
     - 15
     - position 1 of the next flit
     - position 14, position 15 empty, data in the next flit
   * - 256-byte, first beat, one slot owed to A
     - 15
     - position 3
     - position 1
   * - 68-byte, RwD limit 1, two RwDs
     - 15
     - position 1
     - position 0, the second RwD held with no credit
   * - 68-byte, no RwD credit
     - 15
     - not granted
     - not granted, a Req at every beat, count held at 15

``make -f scripts/eco_unit.mk test-eco-arbiter-unit`` applies a patch that lets a Req take the position after a forced
RwD's header, where its first data slot belongs, and expects the unit test to report the misplaced header.

The bench measures the same count at every port in every run and fails the run when it exceeds 15. It sees only the
ports, so it takes an RwD as ready from the earliest edge at which its header and data could be in the egress (from its
RwD credit on ``crd_`` and its last data slot on the link), with its downstream credit counted as soon as it is
returned, and with the owed bound read off the data still due at the port. Its count is therefore never below the
arbiter's own, and it reads up to 5 where the arbiter's is at most 3. The run ``rwd_wait`` sweeps the reported case on
port 0: Req offered every cycle, Req and RwD credits returned in the same cycles (every cycle, or in bursts of four
cycles in sixteen), both limits at 1 and at 63, RwD data ahead of their headers at the egress or 24 cycles behind them on
the link, six RwDs in a row ahead of each group of Req, and both egress flit modes.
