Bojnurd-SCE interface
=====================

Bojnurd-SCE takes one octree tile at a time from the scratchpad's load channel, runs
one layer of submanifold 3x3x3 convolution over it with the layer's weights, max-pools
each parent's children and returns the pooled results on the store channel. Software
sees a small AXI4-Lite register file that enables the engine and reports status.
Everything below is what is seen at the pins of ``sce_top``. The partitions' own
ports are internal and are given in the plan.

Ports
-----

Every port is a single wire or a packed vector. Inputs are sampled and outputs change
on the rising edge of the clock named in the table.

============================== ===== ======= ======== ==========================================
Port                           Dir   Width   Clock    Function
============================== ===== ======= ======== ==========================================
``clk``                        in    1                core clock, 889 ps
``rst_n``                      in    1       async    core reset, active low
``axi_clk``                    in    1                control clock, 1,778 ps, rising edges aligned with ``clk``
``axi_rst_n``                  in    1       async    control reset, active low
``s_axi_awaddr``               in    8       axi_clk  write address (byte address)
``s_axi_awvalid``              in    1       axi_clk
``s_axi_awready``              out   1       axi_clk
``s_axi_wdata``                in    32      axi_clk
``s_axi_wstrb``                in    4       axi_clk
``s_axi_wvalid``               in    1       axi_clk
``s_axi_wready``               out   1       axi_clk
``s_axi_bresp``                out   2       axi_clk  always OKAY (0)
``s_axi_bvalid``               out   1       axi_clk
``s_axi_bready``               in    1       axi_clk
``s_axi_araddr``               in    8       axi_clk  read address (byte address)
``s_axi_arvalid``              in    1       axi_clk
``s_axi_arready``              out   1       axi_clk
``s_axi_rdata``                out   32      axi_clk
``s_axi_rresp``                out   2       axi_clk  always OKAY (0)
``s_axi_rvalid``               out   1       axi_clk
``s_axi_rready``               in    1       axi_clk
``irq``                        out   1       axi_clk  level interrupt
``ld_data``                    in    96      clk      load channel beat
``ld_valid``                   in    1       clk
``ld_ready``                   out   1       clk
``st_data``                    out   96      clk      store channel beat
``st_valid``                   out   1       clk
``st_ready``                   in    1       clk
``test_mode``                  in    1       static   0 in functional use
``scan_en``                    in    1       static   0 in functional use
``scan_in``                    in    12      both     scan chain inputs, bit 11 on ``axi_clk``
``scan_out``                   out   12      both     scan chain outputs, bit 11 on ``axi_clk``
============================== ===== ======= ======== ==========================================

The load and store channels follow the usual valid/ready rule: a beat moves on a rising
``clk`` edge at which both valid and ready are high. A source holds valid and data
until the beat moves. ``ld_ready`` and ``st_valid`` come straight from registers, so
the scratchpad side may decide its next beat from them in the same cycle.

Scan chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each chain belongs to one
level and one clock:

========= ====================== =========
Chains    Level                  Clock
========= ====================== =========
0, 1      ``u_lane0``            clk
2, 3      ``u_lane1``            clk
4, 5      ``u_mac``              clk
6, 7      ``u_lane2``            clk
8, 9      ``u_lane3``            clk
10        ``sce_top`` own logic  clk
11        ``sce_top`` own logic  axi_clk
========= ====================== =========

Every stage inverts, since the scan flops have only QN, so a chain of an even length
arrives true at its port and one of an odd length inverted. The chains take each
release's spare flops, so their lengths differ between releases. The lengths and
polarities of releases 1.3 and 2.3 are in *Bojnurd-SCE integration notes* (section
Resets and test for release 1.3, section The 1,250 MHz grade for release 2.3).

Keys and coordinates
--------------------

A voxel has 10-bit coordinates x, y and z. Its 30-bit Morton key interleaves them with
x lowest: key bit 3i is x bit i, bit 3i+1 is y bit i and bit 3i+2 is z bit i. The
parent of a voxel is the 2x2x2 block that contains it. The parent key is key[29:3], and
key[2:0] is the voxel's octant inside its parent.

The 27 neighbor positions of a voxel are numbered as taps, with
tap = 9(dz+1) + 3(dy+1) + (dx+1) for offsets dx, dy, dz in {-1, 0, 1}. Tap 13 is the
voxel itself. A neighbor whose coordinate would leave the range 0 to 1023 does not
exist.

Load channel
------------

The load channel carries blocks. Each block starts with a header beat, whose bits
[95:88] give its kind. The engine takes a header only while ``CTRL.ENABLE`` is set,
with the latency given under Parity stop (a header can still move in the first ``clk``
cycle after ENABLE falls), and after every data beat of the previous block has been
taken. It then takes the block's
data beats once ENABLE is set and the block may start (see below), and reads the block
to its end. No beat moves while the engine waits, so the scratchpad sees ``ld_ready``
low between a header and its data until then. Once a block's data may move, the
engine takes one beat a cycle whenever the scratchpad offers one, losing at most eight
cycles over a block.

=========== ======== ====================================================================
Kind        [95:88]  Other header fields
=========== ======== ====================================================================
tile        0x01     [10:0] voxel count N (0 to 2047), [16] weight bank used by the tile
weights     0x02     [0] weight bank written
=========== ======== ====================================================================

A header of any other kind sets ``STATUS.HEADER`` and is dropped, and the next beat is
read as a header. With the loader waiting and its queue empty, the next header can move
at the fourth edge after the unknown one. All other header bits are ignored.

A tile block is followed by N voxel beats, in strictly increasing key order:

========== =====================================================
Bits       Field
========== =====================================================
[95]       halo: 1 for a halo voxel, which is read but gets no output
[94]       spare, ignored
[93:64]    key
[63:0]     feature: channel c (0 to 7) is the signed INT8 in [8c+7:8c]
========== =====================================================

A weights block is followed by 224 beats, which fill the 56 rows of 256 bits of one
bank. Beat j writes bits [64q+63:64q] of row r, with r = j/4 and q = j mod 4. Bits
[95:64] of a weights beat are ignored.

================ =====================================================================
Row              Contents of quarter q, bits [64q+63:64q] of the row
================ =====================================================================
2t + h (t < 27)  weights of tap t for output channel o = 4h + q. Byte i, bits
                 [64q+8i+7:64q+8i], is the signed INT8 weight W[t][o][i] of input
                 channel i.
54               bias of output channels 2q and 2q+1: signed 32-bit, channel 2q in
                 [64q+31:64q]
55               output channel 2q in [64q+31:64q] and 2q+1 in [64q+63:64q+32], each
                 as a 32-bit field holding multiplier [15:0] (unsigned) and shift
                 [21:16] (0 to 63); bits [31:22] are ignored
================ =====================================================================

Convolution
-----------

For every non-halo voxel v of a tile (a center) and every output channel o:

- acc[o] is the sum, over the taps t whose neighbor n is a voxel of the tile (halo or
  not), of W[t][o][i] times channel i of n's feature, over the eight input channels
  i, in 32-bit two's complement arithmetic with wrap-around.
- s = acc[o] + bias[o], again 32-bit with wrap-around.
- p = s times multiplier[o], a signed 48-bit product.
- r = (p + 2^(shift-1)) >> shift, an arithmetic shift; with shift 0, r = p.
- y[o] is r clamped to -128 to 127, then set to 0 if negative (ReLU).

For each parent with at least one non-halo child, the result is the maximum of y over
its non-halo children, channel by channel.

Store channel
-------------

For each accepted tile the engine sends one result beat for every parent that has a
non-halo child, in increasing key order, then one end beat. A tile that is rejected
sends only its end beat.

========== ====================================================================
Bits       Result beat
========== ====================================================================
[95:94]    01
[93:64]    key of the parent's first octant (parent key followed by 000)
[63:0]     pooled feature, channel c in [8c+7:8c]
========== ====================================================================

========== ====================================================================
Bits       End beat
========== ====================================================================
[95:94]    10
[93:48]    zero
[47:32]    tile sequence number: 0 for the first tile after a core reset, then
           one more for each tile block, wrapping at 65,535
[31:18]    zero
[17]       order: two voxel keys of the tile were not strictly increasing
[16]       overflow: the tile was rejected
[15:11]    zero
[10:0]     number of result beats sent for the tile
========== ====================================================================

A tile whose keys are out of order still ends with its end beat, whose count equals the
result beats sent. A tile is rejected when N is over 1,024 or when one search lane would need more than
256 voxels (see the plan's loading rule). A rejected tile's voxel beats are all read and
dropped. A tile of at most 992 voxels is never rejected. Keys that are not strictly
increasing set the order flag, and the tile's results are then undefined.

A weights block may be loaded into the bank that the running tile does not use while
that tile computes. The data of a weights block for the bank in use waits until the
tile's end beat has been sent, so weights never change under a running tile. A rejected
tile holds its bank in the same way. The data
of a tile waits until the previous tile's end beat has been sent, and the data of any
block waits while a tile's voxels are still being taken. Only the header may move
earlier. The order of blocks on the load channel is the order in which they take
effect. The contents of the weight banks after a core reset are undefined, so weights
are loaded again before the next tile.

Registers
---------

All registers are 32 bits wide at byte addresses that are multiples of 4. Bits not
listed read as 0 and ignore writes. An address not listed reads as 0 and ignores
writes. Every access gets an OKAY response.

========= ======== ====== ======== ===========================================================
Address   Name     Bits   Access   Function
========= ======== ====== ======== ===========================================================
0x00      ID       31:0   RO       engine code and revision, 0x5CE0_0100 (0x5CE0_0101 in 1.2, 1.3, 2.2 and 2.3)
0x04      CTRL     0      RW       ENABLE: the load channel reads new block headers
\                  1      RW       IRQ_DONE: ``irq`` follows STATUS.DONE
\                  2      RW       IRQ_ERROR: ``irq`` follows the four error bits
\                  3      RW       PARITY_STOP: the load channel stops while PARITY is set (1.2, 1.3, 2.2, 2.3)
0x08      STATUS   0      RO       BUSY: a block is being read, or a tile is being computed or sent,
                                   from the edge at which a block starts to the edge at which its
                                   tile's DONE is set, or the second edge after a weights block's
                                   last beat moves
\                  1      RO       CORE_RESET: the core is in reset
\                  8      W1C      DONE: an end beat has been sent
\                  9      W1C      OVERFLOW: a tile was rejected
\                  10     W1C      ORDER: a tile had keys out of order
\                  11     W1C      HEADER: a header of unknown kind was dropped
\                  12     W1C      PARITY: a key-bank read failed its parity check
0x0C      TILES    15:0   RO       tiles ended since the core reset
========= ======== ====== ======== ===========================================================

ID holds the engine code 0x5CE0 in bits 31:16 and the revision of the register map in
bits 15:0, major in 15:8 and minor in 7:0. Revision 1.0 (0x5CE0_0100) is that of
releases 1.0 and 1.1 of the 1,125 MHz line and releases 2.0 and 2.1 of the 1,250 MHz
grade. Revision 1.1 (0x5CE0_0101) is that of releases 1.2 and 1.3 of the 1,125 MHz
line and releases 2.2 and 2.3 of the grade, the only releases with PARITY_STOP and the
clear rule below; the two lines behave the same at every register and pin in it. In
revision 1.0 CTRL bit 3 reads 0 and ignores writes. The revision counts changes of the
register map, not releases, so one driver serves both lines by ID's revision.

CTRL is written with byte lane 0 (``s_axi_wstrb[0]``), and STATUS bits 15:8 are
cleared by writing 1 with byte lane 1. ``irq`` is high while (IRQ_DONE and DONE) or
(IRQ_ERROR and any of OVERFLOW, ORDER, HEADER, PARITY) holds. PARITY is set when a key-bank read
of any lane fails its parity check (see the plan, Late change: key-bank parity). It
stays set until it is cleared by writing 1, or until a core reset, and an AXI reset
leaves it as it is. In the frozen design, which has no parity check, PARITY is never
set.

The clear of a STATUS write is held for one ``axi_clk`` cycle, so the core domain sees
it at two ``clk`` edges: the first rising ``clk`` edge after the ``axi_clk`` edge that
accepts the write, and the next one. In revision 1.1 the clear acts once, at the first
of the two edges, and an event of the same bit at either edge leaves the bit set. An
event at the second edge sets the bit again one ``clk`` cycle after the clear, so the
bit reads 0 in that one cycle, and ``irq``, which samples the bits at ``axi_clk``
edges, can fall for one ``axi_clk`` cycle. Successive STATUS writes clear once each
(the register file accepts a write at most every second ``axi_clk`` edge). Each event
comes at a fixed edge:

========= =====================================================================================
Bit       Edge at which its event sets it
========= =====================================================================================
DONE      the first ``clk`` edge after the edge at which the tile's end beat moves (TILES
          counts at the same edge)
OVERFLOW  the same edge as DONE, for the tile whose end beat reports the rejection
ORDER     the same edge as DONE, for the tile whose end beat reports the keys out of order
HEADER    the second ``clk`` edge after the edge at which the loader takes the unknown header;
          with the loader waiting and its queue empty, that is the header's handshake; for a
          header that waited inside, the first ``clk`` edge after the edge at which ENABLE
          rises or the stop ends
PARITY    the third ``clk`` edge after the edge at which a lane's search reads its last probe,
          where the search met the failing word at that probe or an earlier one, and the
          second edge after the edge at which a lane's sequencer or drain reads a failing word
========= =====================================================================================

Erratum of revision 1.0 (releases 1.0 and 1.1 of the 1,125 MHz line, releases 2.0 and
2.1 of the grade): these clear at both edges. An event seen at the first edge sets the
bit and the second edge clears it again, so the event is lost. The bit is 1 in the one
``clk`` cycle between the two edges, so ``irq`` can rise for one ``axi_clk`` cycle while
STATUS reads 0 afterwards. An event at the second edge is kept. This holds for all
five bits. Software can find a lost DONE, because TILES counts the end of every tile,
and a lost OVERFLOW or ORDER in the tile's end beat, but a lost HEADER or PARITY cannot
be found. Software that must not lose these clears a bit only while its event cannot
come: HEADER and PARITY while ENABLE is 0 and BUSY reads 0, so that no block is read
and no tile is computed or sent (PARITY's events come from the lanes' key-bank reads
during a tile, and a header that waits inside is not taken while ENABLE is 0), and DONE,
OVERFLOW and ORDER while no tile is in progress.

Parity stop
~~~~~~~~~~~

While PARITY_STOP and STATUS.PARITY are both 1, the load channel behaves exactly as
with ENABLE at 0. ENABLE itself keeps its value and reads back as written, and ``irq``
is not changed by the stop. Every ``axi_clk`` edge is also a ``clk`` edge. The stop
begins at the ``clk`` edge at which the second of the two bits becomes 1: the edge at
which STATUS.PARITY becomes 1 (Registers gives it for each kind of read), or the
``axi_clk`` edge that accepts the CTRL write for PARITY_STOP. It ends at the edge at which either bit becomes 0: the first edge of a
STATUS clear of PARITY, or the ``axi_clk`` edge that accepts the CTRL write. There are
four ways out: a STATUS write that clears PARITY, a CTRL write that clears PARITY_STOP,
a core reset, which clears PARITY, and a control reset, which clears CTRL and with it
ENABLE.

ENABLE and the stop reach the load channel with the same latency. ``ld_ready`` for a
header is a register computed from the enable of the cycle before, so a header offered in
the first ``clk`` cycle after the edge at which the stop begins, or ENABLE falls, can
still move, and ``ld_ready`` can offer a header again from the first ``clk`` edge after
the edge at which the stop ends. While the engine waits for a header, ``ld_ready`` is
high in every other cycle, so a header offered in that first cycle moves only if
``ld_ready`` is high in it.

A block starts when the engine begins to read it, after its header has moved, which
needs the enable, and a tile also waits for the previous tile's end beat. A header may
move before its block starts (see Load channel) and then waits inside. At most one header
waits inside, and the next header moves only once that block has started. It waits through
the stop, does not set BUSY, and its block starts once the load channel is enabled
again, so its data beats do not move before that. A block waits from the cycle that
begins one edge after its header moves, one edge after the end beat that it waits for,
and, for a weights block behind an accepted tile's voxels, five edges after the tile's
last voxel moves. If the enable is 1 in a ``clk`` cycle in which a block waits, beginning at edge e,
a waiting block starts at edge e+1 and its first data beat can
move at edge e+3, so a stop that ends for a single cycle, when a PARITY clear meets a
new PARITY event at its second edge, still starts the block. A block that has started
is read to its end, and a tile in progress is computed and sent with its end beat.

A core reset discards a header that waits inside, like a block in progress, and the
engine then expects a header. The scratchpad must begin again at a header after a core
reset; beats that continue the discarded block are taken as headers, and one whose bits
[95:88] name a known kind starts a block.

The register file accepts one write and one read at a time. The write address and data
may arrive in either order or together, and the write is accepted when both are present.
While a write waits for its other half, the ready of the half already taken stays low,
so the next write's halves are not taken before the write has both.
A read and a write that are accepted in the same ``axi_clk`` cycle are ordered read
first: the read returns the value from before the write. A read returns STATUS and TILES
as they stand after the ``clk`` edge before the ``axi_clk`` edge that accepts it.

Resets
------

Each clock domain has its own reset. Both resets may be asserted at any time, for any
number of cycles, and alone or together. Each is released through a synchronizer of two
stages in its own domain, and its assertion passes through the same two stages, so a
domain is in reset from the second rising edge of its clock after its reset pin falls
until the second rising edge after the pin rises. All clocks must run during reset.

While the core is in reset:

- ``ld_ready`` and ``st_valid`` are low, and the core's state is cleared. A tile or
  weights block in progress is abandoned, and the load channel expects a header after
  the reset.
- ``s_axi_awready`` and ``s_axi_wready`` are low from the first rising ``axi_clk``
  edge after the core enters reset until the first one after it leaves, so no register
  write is accepted in between. The core's reset state reaches them through a register
  in the ``axi_clk`` domain, so a write can still be accepted at the first ``axi_clk``
  edge after the core enters reset. Such a write, like any write accepted earlier,
  completes with OKAY: a CTRL write takes effect, and a STATUS clear changes nothing,
  since the core's status is being cleared. Reads are answered, and STATUS.CORE_RESET
  reads 1.
- STATUS bits 0 and 8 to 12 and TILES are cleared. CTRL keeps its value. Clearing
  PARITY ends a parity stop.

While the control domain is in reset:

- every AXI ready and valid output and ``irq`` is low.
- CTRL is cleared, so ENABLE and PARITY_STOP are 0. The core finishes the block in progress, a tile
  with its results and end beat, and then reads no new header until ENABLE is set again.
- STATUS bits and TILES, which live in the core domain, keep their values.

Once a domain leaves reset, its ports accept a transfer in the first cycle that their
ready is high, and the first access after a reset is served like any other.
In test mode (``test_mode`` high) both resets reach the logic directly from their pins.

The 1,250 MHz grade
-------------------

The grade has the same ports, streams, registers and resets, and every pin behaves the
same cycle for cycle in functional use, with ``clk`` at 800 ps and ``axi_clk`` at
1,600 ps. Releases 2.2 and 2.3 differ from release 2.1 in functional use only in ID,
CTRL bit 3 and the clear rule, as given under Registers, and so do releases 1.2 and 1.3
from release 1.1: releases 1.2, 1.3, 2.2 and 2.3 are the releases at revision 1.1. In
test the lines differ, since the chains take each release's spare flops: the chain
lengths of releases 1.3 and 2.3 are in the integration notes, as given under Ports.
Inside the top, ``st_ready`` drives one gate, which enables the store register's clock and its
other uses, and the handshake registers stand beside their pins. A pin trace of all
13 runs of the locked testbench on the grade's RTL equals the 1,125 MHz RTL's with the
parity change (``make check-trace-1250``, run ``grade-1250``). The port timing at 800 ps is in *Bojnurd-SCE budgets* (section The
1,250 MHz grade).
