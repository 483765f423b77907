Bojnurd-SCE plan
================

Bojnurd-SCE is the octree sparse-convolution engine of a lidar chip. It runs one layer
of submanifold 3x3x3 convolution over one octree tile at a time, as the tiled filter of
*Dataflow-based Design and Implementation of Image Processing Applications* (sections 3
and 4) runs its actors: every unit is a valid/ready stage that fires only when its
inputs are present and its outputs have room. The behaviour at the pins is given in
*Bojnurd-SCE interface*. This document is the specification of
how it is built: units, memories, partition ports, clocks, floorplan and budgets.

The process is ASAP7. The slow corner is SS, 0.63 V, 100 C, and the core clock is
889 ps (1.125 GHz).

Levels
------

============== =========== ======== ============================================= =============================== ========
Level          Module      Copies   Units                                         Macros                          Cells
============== =========== ======== ============================================= =============================== ========
top            sce_top     1        sce_csr, sce_loader, sce_xbar, sce_mac_arb,   none                            11,000
                                    sce_pool, sce_drain, sce_reset_sync
search lane    sce_lane    4        lane_writer, lane_sequencer, lane_probe,      4 x fakeram_256x64              18,000
                                    lane_gather, lane_result
multiply array sce_mac     1        mac_weights, mac_array, mac_requant           2 x fakeram7_64x256             24,000
============== =========== ======== ============================================= =============================== ========

The cell counts are the planned sizes. The multiply array came out of synthesis
at 18,001 cells against the 24,000 planned (run ``signoff-frozen``). We measured each
unit's share by synthesizing the array with that unit left out as a black box:

=================================================== ========= ========
Unit                                                Cells     Flops
=================================================== ========= ========
``mac_array``: 32 multipliers and four adder trees  8,700     1,000
``mac_array``: eight accumulator sets               2,100     2,050
``mac_requant``                                     3,540     1,040
``mac_weights`` (with its ``mac_input``)            1,630     580
``mac_issue`` (with its ``mac_input``)              1,110     460
=================================================== ========= ========

Nearly all of the difference lies in the multipliers and adder trees. Synthesis
maps the partial products and the first adder levels onto ASAP7's complex AND-OR
cells (1,588 ``AO32x1`` alone), so an 8x8 multiplier with its share of the tree
takes about 270 cells. With the other units as built, the planned 24,000 would
have left about 460 cells for each multiplier with its tree. The
array's function is as specified: 32 products a cycle, INT32 accumulation in two sets
for each lane, and requantization one channel a cycle.

Every macro sits behind a wrapper
(``sce_sram_256x64``, ``sce_sram_64x256``), as do clock gates (``sce_clock_gate`` on
``ICGx1_ASAP7_75t_R``) and synchronizers (``sce_sync``, ``sce_reset_sync``). The lane
parameter ``SEARCH_CONTEXTS`` is 16 and is set between 8 and 24 at trial synthesis.

Tile flow
---------

A tile goes through three phases, one after the other:

1. Load. The loader splits the tile by key range across the four lanes and writes
   each voxel into its lane. The lanes build their parent entries as the voxels arrive.
2. Compute. Each lane walks its centers (non-halo voxels) in key order, forms the 27
   neighbor keys of each and sends every key, as a request, to the lane that owns it.
   Hits go to the multiply array, which accumulates, requantizes and applies ReLU. The
   pool keeps a running maximum per lane and writes each parent's result back into the
   lane that owns the parent.
3. Drain. The drain reads the pooled results out of lanes 0 to 3 in turn, which is key
   order, and sends them, then the tile's end beat.

A weights block for the bank that the running tile does not use is loaded during the
compute and drain phases. Load and drain together take about 1.4 cycles per voxel,
against 19 for the multiply array, so overlapping them with compute is not needed to
reach 24 cycles per voxel.

Loading rule
^^^^^^^^^^^^

With N voxels in the tile, the quota is ceil(N/4). Voxels go to lane 0 first. Once a
lane holds at least the quota, the loader moves to the next lane at the first voxel
whose parent key differs from the previous voxel's, so a parent never spans two lanes.
Lane 3 takes the rest. Because the move to the next lane is seen only at the next
voxel, the loader holds one voxel back and marks the last voxel of each lane's share.
A lane that would receive a 257th voxel, or N over 1,024, rejects the tile.

The first parent key of lanes 1, 2 and 3 are the split keys. A lane that receives no
voxel has the split key ABOVE, which compares greater than every parent key, so no
request is ever sent to it.

Lane memories
^^^^^^^^^^^^^

=========== ==================================================================== ========
Memory      Contents                                                             Entries
=========== ==================================================================== ========
K0, K1      parent entries in key order, the same in both                        256
F0          voxel features in key order (the lane's voxel index is the address)  256
F1          pooled results, one row per parent entry                             256
fences      parent key of entries 0, 8, 16 and so on, with a valid bit (flops)   32
=========== ==================================================================== ========

A parent entry is 64 bits:

========= =====================================================
Bits      Field
========= =====================================================
[26:0]    parent key
[34:27]   first-child index: F0 address of the parent's first voxel
[42:35]   child mask: bit o is set when octant o is occupied
[50:43]   halo mask: bit o is set when octant o holds a halo voxel
[62:51]   zero
[63]      spare, written 0 (reserved for the key-bank parity of the late change)
========= =====================================================

Two copies let two probes be served in one cycle without bank conflicts. The fences
above the lane's last entry read as ABOVE, so stale contents of an earlier tile are
never searched.

Search
^^^^^^

For each center in key order the sequencer forms the 27 neighbor keys by dilated
(Morton) addition. A neighbor outside the 10-bit coordinate range is answered at once
by the sequencer as a miss. Every other neighbor key is sent as a request to its owner
lane, which is the number of split keys that are at most its parent key (its own lane
included: local requests go through the crossbar like remote ones). In the owner:

1. The neighbor key is split into parent key p and octant o.
2. Between the lane's ``req_in_*`` pins and its request register, the 32 fences are
   compared with p in parallel. The last fence j at or below p bounds the parent to
   entries 8j to 8j+7. If p equals fence j, the window is entry 8j alone; otherwise
   it is entries 8j+1 to 8j+7, and also limited to the entries the lane holds. If p
   is below fence 0, the answer is a miss without a probe.
3. A binary search over the window takes at most three probes. Each probe is a
   registered key-bank read, then the 27-bit compare, next-probe select and bank grant,
   so one search context probes once every two cycles.
4. A found parent with child-mask bit o set is a hit. Its F0 address is the
   first-child index plus the number of set child-mask bits below o. F0's output is
   captured directly in the response port register.

The probe engine holds ``SEARCH_CONTEXTS`` searches, local and remote alike. Each cycle
it can grant one probe to K0 and one to K1. Requests and responses travel on separate
networks. A lane issues a request only when its gather has room for the response, so
responses always drain and the response inputs have no ready.

Centers and end markers
^^^^^^^^^^^^^^^^^^^^^^^

A lane has at most two centers in flight, told apart by a one-bit center tag that
travels with every request, response and ``tap_*`` beat. A third center waits until
the oldest has ended. The gather forwards every hit to the multiply array as a
(tag, tap, feature) pair and counts the responses of each tag. When a center has all 27
it queues an end marker with the center's parent entry index and a flag on the lane's
last center of the tile. End markers leave in center order, after all of their
center's pairs, whatever order the responses came in.

Multiply array
^^^^^^^^^^^^^^

The array takes one pair every two cycles. Rows 2t and 2t+1 of the active weight bank
hold tap t for output channels 0 to 3 and 4 to 7, so each cycle 32 INT8 products
(4 output x 8 input channels) go through four 8-input adder trees into INT32
accumulators. There are two accumulator sets for each lane, selected by lane and
center tag, so pairs of different centers can interleave. An end marker leaves its set
in place and queues the set's number for the requantizer, which reads the set one
channel a cycle (eight cycles a center). Pairs and markers of that set wait at issue
until its channel 0 has been read, and the next center's first pair overwrites each
half of the set instead of adding to it.
At the start of each compute phase the array reads rows 54 and 55 of the active bank
into its bias, multiplier and shift registers before it takes a pair.

Pool and drain
^^^^^^^^^^^^^^

The pool keeps one running maximum per lane, with the entry index it belongs to. A
result for a different entry, or a result with the last flag, writes the maximum so
far into F1 of that lane at its entry index. The compute phase ends when every lane
has reported that it sent its last end marker and every end marker that entered the
array has come back out and been written. The drain then asks each lane in turn for
its results: the lane walks its entries and returns the key and F1 row of each parent
with at least one non-halo child.

Throughput
^^^^^^^^^^

============================= ===================== ============= ============
Resource                      Work a center (9 hit) Capacity      Cycles
============================= ===================== ============= ============
multiply array                9 pairs, 1 end marker 1 per 2, 1    19
key-bank probes               at most 27 x 3        8 banks       10.1
request issue                 27                    4 lanes       6.8
requantization                8 channels            1 per cycle   8, overlapped
load and drain, per center    about 1.4 beats       1 per cycle   1.4
============================= ===================== ============= ============

The array bounds the rate at about 20.4 cycles per center, load and drain included.
The figure ``cycles_per_voxel`` is measured by the testbench over back-to-back tiles
and must be at most 24.

Partition ports
---------------

All partition ports sit on the partition's south edge. Every output comes from a
register, and every input goes to a register through at most the logic named in the
budgets below. Each port below has a valid/ready handshake unless it is marked
otherwise; ready comes from a register in the receiving partition, so a receiver
keeps room for one more beat than its ready promises.

The partitions take no ``test_mode`` and the lane takes no lane number, because nothing
inside reads them, as the clock gates use ``scan_en`` and the reset synchronizers sit in
the top.

``sce_lane``
^^^^^^^^^^^^

==================== ====== ====== ===================================================================
Port                 Dir    Width  Contents
==================== ====== ====== ===================================================================
clk, rst_n           in     1      core clock, synchronized core reset (synchronous, active low)
scan_en              in     1
scan_in, scan_out    in/out 2      two scan chains
cfg_split_keys       in     84     {split3, split2, split1}, each {ABOVE, parent key[26:0]}; steady from
                                   the end of the load phase to the end of the tile
cfg_load             in     1      pulse: a tile's load begins (counts and fences cleared)
cfg_run              in     1      pulse: compute begins
cfg_drain            in     1      pulse: drain begins
wr_valid, wr_ready   in/out 1
wr_pool              in     1      0: voxel beat, 1: pooled-result write
wr_last              in     1      voxel beat: last voxel of this lane's share
wr_data              in     95     voxel: {halo, key[29:0], feature[63:0]};
                                   pooled: [71:64] entry index, [63:0] feature
req_out_valid/ready  out/in 1
req_out_dest         out    2      owner lane
req_out_data         out    36     {tag, tap[4:0], key[29:0]}
req_in_valid/ready   in/out 1
req_in_data          in     38     {requester lane[1:0], tag, tap[4:0], key[29:0]}
rsp_out_valid/ready  out/in 1
rsp_out_dest         out    2      requester lane
rsp_out_data         out    71     {tag, tap[4:0], hit, feature[63:0]}
rsp_in_valid         in     1      no ready: the lane always takes a response
rsp_in_data          in     71     as rsp_out_data
tap_valid/ready      out/in 1
tap_data             out    71     pair: {0, tag, tap[4:0], feature[63:0]};
                                   end marker: {1, tag, 60'b0, last, entry index[7:0]}
drain_valid/ready    out/in 1
drain_data           out    91     {parent key[26:0], pooled feature[63:0]}
stat_done            out    1      pulse: the lane's last end marker has moved (or it had no center)
stat_drained         out    1      pulse: the lane's last drain beat has moved (or it had none)
stat_spare           out    1      from a register whose input is 0; reserved for the parity change
==================== ====== ====== ===================================================================

``sce_mac``
^^^^^^^^^^^

==================== ====== ====== ===================================================================
Port                 Dir    Width  Contents
==================== ====== ====== ===================================================================
clk, rst_n           in     1
scan_en              in     1
scan_in, scan_out    in/out 2
cfg_bank             in     1      weight bank of the running tile; steady through the compute phase
cfg_run              in     1      pulse: compute begins (read rows 54 and 55 of cfg_bank)
wr_valid/ready       in/out 1
wr_data              in     73     {bank, beat index[7:0] (0 to 223), data[63:0]}
tap_valid/ready      in/out 1
tap_data             in     73     {lane[1:0], a lane's tap_data}
out_valid/ready      out/in 1
out_data             out    75     {lane[1:0], last, entry index[7:0], feature[63:0]} (after ReLU)
==================== ====== ====== ===================================================================

Top units
---------

- ``sce_reset_sync``: two flops per reset, with the reset pin as their data input, so
  that both assertion and release are clocked. Its output drives the synchronous
  resets and gates every handshake output of its domain, with no timing exception. In
  test mode its output is the reset pin.
- ``sce_csr``: the AXI4-Lite register file in the ``axi_clk`` domain. Status bits are
  kept in the core domain. The two clocks have rising edges in phase, so signals
  between them are timed as ordinary synchronous paths.
- ``sce_loader``: reads headers and blocks, applies the loading rule, drives the lanes'
  ``wr_*`` and ``cfg_*`` ports and the array's ``wr_*`` port, and sequences the three
  phases of a tile.
- ``sce_xbar``: the request and response crossbars. Each has one register stage per
  direction at the top, a skid buffer with bypass for each source and a round-robin
  arbiter for each destination.
- ``sce_mac_arb``: round-robin over the four lanes' ``tap_*`` into the array.
- ``sce_pool``: running maxima and pooled writes into the lanes' ``wr_*``.
- ``sce_drain``: result and end beats onto the store channel.

Remote request latency
----------------------

A request that meets no contention and ends after one probe returns within 9 cycles,
counting the registers that it passes:

==== ==================================================================
Edge Register
==== ==================================================================
1    requester's request port register
2    crossbar register (top)
3    owner's request register, after the fence compare
4    key-bank address (context granted to K0 or K1)
5    key entry in the read register
6    F0 address (compare, child check and F0 grant)
7    response port register (F0 output)
8    crossbar register (top)
9    requester's response port register
==== ==================================================================

A miss skips the F0 read and takes 8. Each further probe adds 2.

Clocks, resets and modes
------------------------

======== ======== ========== ==========================================================
Clock    Period   Levels     Notes
======== ======== ========== ==========================================================
clk      889 ps   all        core
axi_clk  1,778 ps top        synchronous half rate, rising edges in phase with clk
======== ======== ========== ==========================================================

======= ============= =========== ======================================
Mode    ``test_mode`` ``scan_en`` Clocks
======= ============= =========== ======================================
func    0             0           as above
shift   1             1           both at 10 ns from the tester
======= ============= =========== ======================================

Full scan uses mux-D flops. ASAP7's scan flops have no asynchronous reset, so every
reset in the RTL is synchronous. Chains hold one clock domain each, and each
partition's chains go straight to top ports.

Unit details
------------

These are the choices below the level of the partition ports, as built.

Lane
^^^^

- Fence stage: besides the window, the compare flags whether group j is the lane's
  last group, so the window ends at the last entry. An empty window is a miss without
  a probe, like a key below fence 0; such a miss reaches the response port two edges
  after the request register.
- Binary search: the first probe is offset 4 of the window, the next goes left when
  the key is smaller, and both possible next probes are prepared a cycle early. A
  search keeps its bank for all its probes.
- Bank priority, highest first: load write, continuing probe, waiting context, new
  request from the request register, entry reads of the sequencer and the drain. K0
  takes the lowest-numbered waiting context and K1 the highest.
- Every request takes the lowest free context. ``req_in_ready`` is registered and
  counts only contexts that are already free.
- Response port: a port register and two skid entries. Waiting contexts go first,
  then searches ending on K0, then on K1. A miss carries a zero feature.
- Gather: 16 response credits and a 16-entry hit buffer behind the ``rsp_in``
  register. A request holds its credit until its miss arrives or its hit's pair
  leaves. A complete center's end marker waits until its last flag is known.
- Sequencer: one center issues its 27 taps in tap order, one a cycle. Out-of-range
  taps take a cycle but no credit. The next parent entry is read while taps issue.
  Neighbor keys are formed by adding on the de-interleaved coordinates, which gives
  the same key as dilated addition.
- Writer: ``wr_ready`` drops for one cycle after the last voxel, and loading ends
  three cycles after the last voxel moves. The sequencer waits for it.
- The drain reads the key entry and the F1 row in the same cycle, one entry a cycle.
- ``stat_done`` pulses one cycle after the last end marker moves; a lane with no
  center pulses once its entry walk has ended. ``stat_drained`` pulses one cycle
  after the last drain beat moves. The ``cfg_*`` pulses are registered at the pins.

Multiply array
^^^^^^^^^^^^^^

- ``wr_*`` and ``tap_*`` go into a plain port register, then a three-entry queue,
  whose count gives the registered ready.
- One 256-bit assembly register serves both banks; a row is written in the cycle after
  its fourth beat.
- ``cfg_bank`` is taken at ``cfg_run``. The rows 54 and 55 are read once no weight
  beat for that bank is queued, and no tap beat is taken before they are in, about
  five cycles after ``cfg_run``.
- An end marker takes one issue cycle of its own, so a center of nine pairs costs 19
  array cycles, not 18. A pair or marker of a set issues only after the requantizer has
  read channel 0 of that set's previous center. The requantizer keeps an eight-entry
  queue of (set, last flag, entry index).
- Every center sends at least one pair, since tap 13 (the center itself) is always a
  hit, and the first pair of a center overwrites the set. A center without any pair
  would report the set's previous sums.
- Each accumulator set is two clock-gated halves of 4 x 32 bits.
- Requantizer stages: registered read of the set's channel; bias add; four 32 x 4 partial products; 49-bit sum with the
  rounding bit; shift, clamp and ReLU. A shift of 48 or more gives 0. Bit 7 of every
  output channel is always 0 after ReLU and is tied low.

Top
^^^

- Core-reset status reaches the AXI write readies through a register in ``axi_clk``
  (``u_csr.core_running``), because a direct gate left no time against the 50% output
  delay.
- ``ld_ready`` comes from the free-entry count of a four-entry FIFO. ``st_ready``
  drives the load enables of the store output register, which is the last logic
  level ahead of it.
- Register file: all eight address bits are decoded; write address and data are each
  held until the other arrives; the readies stay low while a write response is
  pending.
- DONE, OVERFLOW, ORDER and TILES change one cycle after the end beat has moved. A
  tile of N = 0 runs all three phases and ends with a count of 0. A rejected tile gets
  no ``cfg_run``.
- A weights header waits while a tile's voxels are loading, until its ``cfg_run``, so
  the array's write port is empty at ``cfg_run``; behind a rejected tile, which gets no
  ``cfg_run``, it waits until the tile's voxels have been read. ``cfg_run`` is sent once the lanes'
  and the array's write ports are empty.
- Split keys are set to ABOVE at each tile header. One register drives the write port
  of all four lanes, with a separate ``wr_valid`` for each.
- The compute phase ends when all four ``stat_done`` pulses have been seen and the
  8-bit count of end markers in flight is zero. The pool compares unsigned and is
  cleared at ``cfg_run``.
- The four reset-synchronizer flops (``u_core_reset.u_sync.*``,
  ``u_control_reset.u_sync.*``) stay off the scan chains.

RTL freeze
----------

The RTL is frozen at commit ``c7064db``. We fixed the partition outlines from it: the
lane at 70.848 x 166.59 um (52% utilization at the floorplan) and the multiply array at
78.192 x 155.25 um (55%). The top's die follows from the row of five partitions, the
channels and the strip: 415.152 x 222.21 um, or 92,251 um2. A later RTL change needs
a reason from a report, a review or a failing test, and the late change below is taken
as an ECO on the routed lane.

Late change, provided at freeze
-------------------------------

- Bit 63 of every key entry is written 0, and all 64 bits are kept in both key read
  registers.
- ``stat_spare`` is driven from a kept register on the clock tree and a scan chain,
  and the top ORs the four into the sticky STATUS.PARITY bit.
- Spare cells near the probe engine and the writer: enough for a 63-input parity
  generator and two 64-input check trees (about 190 XOR2) and a few flops.
- A parity failure will be latched in the search's context and turn its response into
  a miss, so the check never steers the next probe. Parity is ignored for a probe
  whose entry index is at or above the lane's entry count, since such an entry may
  never have been written.

Late change: key-bank parity
----------------------------

The change is taken as an ECO of the routed lane (see the floorplan document,
ECO plan). From the ECO on, the lane behaves as follows:

- Every key entry that the writer stores, in K0 and K1 alike, carries even parity in
  bit 63, so the 64 bits of an entry XOR to 0.
- Every probe read of a key bank is checked. A failing read is latched in the search's
  context, and when the search ends its response is a miss, whatever the compare
  found. The check result is registered beside the compare, so it never reaches the
  next probe's address, and the probe loop keeps its two cycles.
- A probe whose entry index is at or above the lane's entry count is not checked,
  since that entry may never have been written in this tile. The frozen probe window
  already stops at the last entry, so such a probe does not occur.
- Entry reads by the sequencer and the drain are checked and reported too, and their
  data is used as read.
- A search that ends with a failed read, and a failing entry read of the sequencer or
  the drain, make ``stat_spare`` high for one cycle, one cycle later. The top ORs the
  four lanes' ``stat_spare`` into the sticky STATUS.PARITY bit.
- A center whose searches all end as misses would send no pair to the multiply array,
  which starts a center's sums at its first pair. The gather then sends one pair of
  zero features (tap 13) ahead of the center's end marker, so the center's result is
  its bias alone, as the reference model gives.
- The check costs no cycle, so the throughput is unchanged.

The 1,250 MHz grade
-------------------

The grade is the same engine at 800 ps, with the key-bank parity in its RTL, in the
outlines, pin positions, layers and partition places of the 1,125 MHz design, so that
it drops into the same place on the chip. Levels, modules, clocks, modes and port
names stay as they are. Its targets are in the grade's limits: ``clk`` at 800 ps with
27 ps of setup and 8 ps of hold uncertainty, ``axi_clk`` at 1,600 ps, the scratchpad
port at 578 ps outside (222 ps inside), scan shift at 100 MHz, at most 35% SLVT cells
at each level, the summed static IR drop within 2.5% per rail with 2.45 mW per 256x64
and 3.34 mW per 64x256 macro, and at most 24 cycles per voxel. The port budgets at
800 ps are in the budgets document (section The 1,250 MHz grade).

Keeping the two apart
^^^^^^^^^^^^^^^^^^^^^

The 1,125 MHz build reads exactly the files it read for release 1.1. The grade adds
files beside them and reads the shared ones unchanged:

- RTL: ``make grade-rtl`` copies ``rtl/`` to ``build/g1250/rtl`` and applies the parity
  change (``eco/parity.patch``) and then the grade's own changes
  (``grade/rtl_1250.patch``), both with fuzz refused.
- Constraints: ``constraints/LEVEL_1250_func.sdc`` for the functional mode. The shift
  mode's SDCs do not depend on the period and serve both.
- Layout: ``make GRADE=1250`` runs the same synthesis and layout rules with the grade's
  settings (``grade/settings_1250.mk``) in ``build/g1250``. Each level's
  ``flow/LEVEL/config_1250.mk`` includes the level's ``config.mk`` and changes a few
  settings; the scripts are shared, and a script that only the grade needs is new.
- Sign-off: ``signoff/LEVEL_1250.toml`` with the grade's limits, and
  ``designs/LEVEL_1250.json``.

The 1,125 MHz line is released, so ``rtl/`` and the scripts and settings that its
stages read stay as they are, and the grade changes only its own files. A fix that
only the grade needs goes into ``grade/rtl_1250.patch`` or a ``config_1250.mk``. A fix
that both lines need reaches each by its own means: the 1,125 MHz line takes it as a
new change of its routed lane or top (a patch under ``eco/`` with stages of its own and
its own sign-off, as the parity change was), and the grade takes the same RTL edit in
its patch, or in ``rtl/`` once the 1,125 MHz change has been released from it. The
patches apply with fuzz refused, so a hunk that no longer matches stops
``make grade-rtl``. Shared make files and checks may gain settings for the grade only
where the 1,125 MHz stages' digests stay the same, which ``make layout-final eco``
shows by rebuilding nothing.

First read and fixes
^^^^^^^^^^^^^^^^^^^^

Release 1.1's routed levels were timed under the grade's constraints before any change
(run ``read-1250``). The lane missed by 71.7 ps, the array by 54.2 ps and the top by
55.2 ps, with no hold miss. The plan's estimate of the lane's worst path was wrong: the
gather's tap select (-71.7 ps) is worse than the fence stage (-35.2 ps with the request
inputs at 280 ps outside), and the parity check passes. The top's side of the request
crossing takes 274 ps, not 217 ps. The fixes go in this order: the SLVT share and
sizing, then placement, then RTL, and RTL only where the first two cannot close a
placed path, apart from the scratchpad port, whose changes are set below.

============ =================== ======== ================================================ ==========
Level        Class               Read     Fix                                              Expected
============ =================== ======== ================================================ ==========
sce_lane     gather              -71.7    synthesis at 800 ps, then repair with SLVT cells +10 ps
sce_lane     sequencer, writer   -61.7    the same                                         +10 ps
sce_lane     probe loop          -44.0    the same; the loop keeps two cycles a probe      +10 ps
sce_lane     fence stage         -35.2    the same; the request keeps nine registers       +15 ps
sce_lane     reset               -14.6    the same                                         +10 ps
sce_mac      array datapath      -54.2    synthesis at 800 ps, then repair with SLVT cells +5 ps
sce_top      ``st_ready``        -55.0    one clock gate beside the pin for the store      +30 ps
                                          register (RTL)
sce_top      ``ld_ready``,       -31.4    registers, reset gates and the core reset        +25 ps
             ``st_valid``                 synchronizer beside the pins (placement)
sce_top      load path           -45.6    synthesis at 800 ps, then repair with SLVT cells +10 ps
sce_top      request crossing    -29.2    the same on the top's side (274 ps to fit in     +5 ps
                                          280 ps); the lane keeps 520 ps inside
sce_top      pool to lane write  -6.0     sizing                                           +10 ps
============ =================== ======== ================================================ ==========

The 1,125 MHz netlists were mapped for 889 ps, so most of the partitions' misses are
logic that synthesis builds differently when it is given 800 ps. We tried that first,
on the lane and the array, before writing this section: synthesized at 800 ps and laid
out with the 1,125 MHz settings, the lane kept +16.7 ps and the array +10.4 ps at
sign-off's slow corner, with 3.2% and 11.4% SLVT cells (run ``grade-1250``, first
layouts). No partition needs an RTL change.

The scratchpad port's handshake outputs ``ld_ready`` and ``st_valid`` already leave
registers, gated by the synchronized core reset (DR-7). In the grade these registers,
the gates, the core reset synchronizer and its test bypass stand beside the south
pins. There is one synchronizer for the core and the pins, so the pins are held
inactive in exactly the cycles in which the core is in reset. The kit's scan flops
have no asynchronous clear, so the registers stay plain scan flops with a synchronous
reset. ``st_ready`` drives one OR gate beside its pin, ``st_ready || !st_valid``, which
enables a clock gate for the 96 ``st_data`` flops and steers every other use of the
pin, so the pin sees one load in place of 97 enables. ``st_valid`` stays on the free
clock, so its reset acts while a held beat keeps the gate closed, and the data flops
need no reset. The port's behaviour is unchanged cycle for cycle: a pin trace of all
13 bench runs equals the 1,125 MHz RTL's with the parity change
(``make check-trace-1250``, run ``grade-1250``).

Power and spares
^^^^^^^^^^^^^^^^

The top's worst drop in release 1.1 was 1.35% at the clock's root buffer in the strip,
which scales to 1.50% at 800 ps. The grade's top adds five M5 and two M6 straps
around the root, halfway between the regular ones (``flow/scripts/top_root_pdn.tcl``),
before its first layout. The IR estimate rests on sign-off's power run of the final
netlist, which takes every cell's leakage from its typical Liberty view, so the SLVT
cells' leakage is in it.

Every flop of the grade is on a scan chain, the parity registers included, apart from
the reset synchronizer stages. Spare gates and spare scan flops stand beside every unit
of the lane and the array, and the spare flops are stitched into the chains like the
others.

Power recovery (release 2.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade must come back within the 1,125 MHz engine's power, at most 149.0 mW for the
whole engine on the sign-off workload at the typical corner, at 800 ps, with the
function, the cycles, the pins and every other target of the grade unchanged. Release
2.0 takes 166.21 mW (run ``power-read-2.0``, ``make power-read`` on release 2.0's
build, record *Power recovery of the grade*).

The first read changes the plan. We had taken the macros as a fixed 2.45 or 3.34 mW per
instance, which left 117.78 mW of logic, clock and wires to cut 17.21 mW from. Sign-off's
power adds those figures to what the macros' Liberty views state, and each view charges
its clock pin 1.345 pJ on every edge, enabled or not: 3.36 mW per macro at 800 ps, or
60.5 mW over the 18 macros. The macro group is 23.82 mW of a lane's 32.34 mW and
14.10 mW of the array's 27.86 mW. The logic, flops, clock buffers and wires that
gating could reach are only 8.53 mW a lane, 13.76 mW at the array and 8.98 mW at the
top, 56.9 mW in all, and the register banks that the plan would have gated change in
few cycles but hold only part of that.

The macros are enabled in few cycles of the workload:

============ ========================================= ========= ==================
Level        Macro                                     Enabled   Clock pin power
============ ========================================= ========= ==================
``sce_lane`` ``u_k0`` (key bank 0)                     46.0%     3.36 mW
``sce_lane`` ``u_k1`` (key bank 1)                     27.1%     3.36 mW
``sce_lane`` ``u_f0`` (feature bank 0)                 12.2%     3.36 mW
``sce_lane`` ``u_f1`` (feature bank 1)                 0.7%      3.36 mW
``sce_mac``  weight bank 0                             86.8%     3.36 mW
``sce_mac``  weight bank 1                             0.0%      3.36 mW
============ ========================================= ========= ==================

So the first lever is a clock gate in the SRAM wrapper, enabled by the macro's own
enable, which stops the macro's clock in the cycles that do not access it. The macro
then sees an edge only in the cycles in which it reads or writes, exactly as before,
and its read port holds its last word in the other cycles. The wrapper's
``CLOCK_GATE`` parameter turns the gate on for the feature banks and the weight banks.

The key banks stay on the free clock. The testbench's key-bank model checks its stored
words for the parity run on its own clock edges, after the lane has gone idle, so with
the key banks gated the parity run found no written word (the bench's 13th run, on
the first 2.1 RTL) and the bench failed. The testbench is locked, so the key banks
give up their 4.27 mW a lane.

============ ===================== ============ ===================================================
Level        Unit                  Saving       Timing cost at 800 ps
============ ===================== ============ ===================================================
``sce_lane`` feature banks         6.29 mW      gate enable from the probe engine (about 60 ps
                                                of setup); read paths from the macros
``sce_mac``  weight banks          3.80 mW      enable from a port register, 460 ps slack
``sce_top``  spare cells           none         spare flops on the tree; tree rebuilt over the
                                                new views
engine                             29.0 mW      expected 137.3 mW, 11.7 mW below the target
============ ===================== ============ ===================================================

- Clock pin and slew. The gate and a buffer of the leaf's size stand beside the
  macro's clock pin. The gate takes its clock one level above the net that feeds the
  nearest register's leaf buffer, so gate and buffer take the place of that level's
  buffer and of the buffer that release 2.0 put at the macro, and the macro's clock
  arrives where it did (183 ps at SS against 184 ps, run ``power-2.1-d``). The buffer
  drives the macro's 25 fF pin, where the gate alone gave 69 ps of slew at the typical
  corner and a clock 41 ps later (run ``power-2.1-a``).
- Enable setup. The gate's enable is the macro's enable, a late signal in the lane,
  and the gate's clock pin leads the registers' by two buffers (about 50 ps). The RVT
  ``ICGx2`` needs about 60 ps of setup at SS, the SLVT one 47. With SLVT gates the
  lane's enables kept 81 ps or more (run ``power-2.1-b``), and with RVT gates
  +44.4 ps at ``u_f0`` and +51.5 ps at ``u_f1`` (run ``power-2.1-d``, the layout's own
  parasitics without sign-off's derates), so both partitions use the RVT gate. The
  array's enables leave registers and keep over 370 ps.
- Read paths. The macros' read data reach the probe's compare and the parity check
  within a cycle (+34.6 ps at ``u_k1`` in release 2.0), so a later macro clock costs
  them slack directly, and an earlier one costs hold buffers on the macros' inputs.
  They are read at each layout with the enables.
- Insertion at the boundaries. The registers' tree does not change, so the
  partitions' insertion at their clock pins stays where release 2.0 had it (lane
  160 ps, array 170 ps). The top's delay stages are derived again from the new views by
  ``top_cts_post.tcl``, as for release 2.0.
- Hold at FF. The enables come from registers through logic. The flow repairs hold
  with its 8 ps margin, and sign-off's fast corner reads it. At the top, detailed
  routing took the last of that margin from two input ports (``st_ready`` -2.8 ps and
  ``scan_in[10]`` -1.4 ps at sign-off, runs ``power-2.1-a`` and ``power-2.1-b``), so the
  grade's top repairs hold once more on the extracted wires after detailed routing
  (``route_hold_repair.tcl``).
- Reset. The macros have no reset and their enable is the same signal in reset as
  before, so a macro sees the same accesses in every cycle, reset included.
- Scan. Each gate's test enable is ``scan_en``, so every macro is clocked in shift, as
  before. The macros are not on the chains.
- Behaviour. No register takes a different value: the only change is at the macros'
  clock pins, and no register loads a macro's read port in a cycle after an idle one
  (the probe's response port loads ``u_f0``'s word on ``f0_pending``, the result's
  ``pooled`` loads ``u_f1``'s on ``read_first``, the array's ``row_weights`` on
  ``fetch_pair`` and the requantizer's bias and scale on ``fetch_bias`` and
  ``fetch_scale``, each the cycle after the macro's enable). The
  port trace of every pin against release 2.0, the bench and the equivalence check
  show it (design review, section "Power recovery").

The levers we had planned before the read (register banks, data gating, the clock tree,
sizing) stay in reserve, since the target is met without them, and each of them adds an
enable or a gate to paths that hold 10 to 20 ps at 800 ps.
The first read gives their size:

- Register banks with a feedback multiplexer, about 12 mW for the engine by the
  record's table: the gather's hit buffer (1,120 flops, 1.62 mW a lane, loaded in
  under 1% of cycles), the result's drain port (0.29 mW), the probe's context
  addresses (0.24 mW), the top's load FIFO (0.57 mW). The lanes' hit buffers alone
  are about 6 mW.
- Data gating of the response crossbar's destination registers (0.53 mW at the top).
- The clock tree (2.4 mW a lane, 2.0 mW at the array, 2.4 mW at the top), and sizing
  and Vt (about 0.6 mW).

The change is one patch, ``grade/rtl_power.patch``, applied after
``grade/rtl_1250.patch``: the SRAM wrappers gain a test enable and a clock gate behind
their ``CLOCK_GATE`` parameter, and the lane and the array connect ``scan_en`` to them
and set the parameter for the feature and weight banks. The layout's part is the pair of
clock-tree hooks ``cts_detach_gates.tcl`` and ``cts_attach_gates.tcl`` in the lane's and
the array's ``config_1250.mk``. The 1,125 MHz build reads none of these.

Release 2.2: a metal-only change of the grade's top
---------------------------------------------------

Release 2.1's base layers are fixed for the chip: its cells, their places and the fill
stay, and only the top's metal may change. Release 2.2 mends the lost STATUS event and
adds the parity stop in the grade's top with the spare cells that release 2.1 placed by
unit (*Bojnurd-SCE interface*, sections Registers and Parity stop). The lanes and the
array are release 2.1's, rebuilt equal.

The RTL change is one more patch, ``grade/rtl_eco22.patch``, on the register file, the
status unit and the top's wiring:

=========================== ========= =============================================================
Register or signal          Clock     Next state or function
=========================== ========= =============================================================
``ctrl[3]``                 axi_clk   0 in reset, else ``write_data[3]`` on a CTRL write with byte
                                      lane 0, else held
``w_data[3]``               axi_clk   ``s_axi_wdata[3]`` when the write data is taken, else held
``clear_seen``              clk       0 in reset, else some clear bit is 1 and ``clear_seen`` is 0
clear of each sticky bit    clk       the clear bit and not ``clear_seen``
enable of the load channel  clk       ``ctrl[0]`` and not (``ctrl[3]`` and PARITY)
read data bit 3             axi_clk   adds ``ctrl[3]`` when CTRL is addressed
read data bit 0             axi_clk   adds 1 when ID is addressed
=========================== ========= =============================================================

``w_data[3]`` is new as well. Release 2.1 ignores ``s_axi_wdata[3]``, so synthesis
removed the register that holds bit 3 of a write whose data arrives before its
address, and ``ctrl[3]`` needs it. The change thus takes three spare flops: the
register file's group has the only two on ``axi_clk`` (``ctrl[3]`` and ``w_data[3]``),
and ``clear_seen`` takes one of the status group's. ``ctrl[0]`` keeps its own loads,
its hold feedback and its read-back, and only the branch of ``ctrl_enable`` that leaves
the register file for the load port and the loader is cut over to the new gate.

Spare budget
^^^^^^^^^^^^

Every group holds two each of XOR2, NAND2, NOR2, INV and AO22 (x1, LVT) and two
SDFHx1 flops, and the response crossbar's group three of each, 115 gates and 23 flops
in all. A spare flop gives only QN, so each new register is stored true and its
complement is what the netlist offers. The register file's group at the left edge is
the only one near the AXI pins, and its ten gates serve the register file's own logic.
The status group stands at the tile counter, while four of the five sticky bits stand
beside the register file's read multiplexer, 90 to 120 um away. The clear, the stop and
the read-back of CTRL bit 3 take the status group's gates and those of the next groups.

=================================== =============================================== ===================
Function                            Cells                                           Groups
=================================== =============================================== ===================
``s_axi_wdata[3]`` input            INV                                             u_csr
``w_data[3]``                       flop, AO22, INV                                 u_csr
write data bit 3, held or direct    AO22, NOR                                       u_csr
``ctrl[3]``                         flop, NOR, 2 NAND, XOR                          u_csr
read data bit 0 (ID)                XOR                                             u_csr
read data bit 3 (CTRL)              AO22, INV                                       u_status, u_request
load channel enable                 AO22                                            u_request
``clear_seen``                      flop, 4 NAND, 2 NOR, INV, 2 INV as hold delay   u_status, u_request
clear of each sticky bit            5 AO22                                          u_request, u_load_port, u_loader
=================================== =============================================== ===================

That is 3 flops and 27 gates of the 23 flops and 115 gates on the top. The enable is one
AO22, as (``ctrl[0]`` and not ``ctrl[3]``) or (``ctrl[0]`` and not PARITY), so that
PARITY passes one gate on its way to the loader. The record of the change names each
cell used, its group, place, register and polarity.

Layout rules
^^^^^^^^^^^^

- The change is a scripted stage on release 2.1's routed top, rebuilt from its commit
  and compared with release 2.1's build. It finds every object by query.
- No cell is added, removed, resized or moved, and the fill stays. The spares' inputs
  leave their tie cells, which stay.
- ``ctrl_enable`` is cut above the first buffer of its branch to the load port and the
  loader. That branch begins with two hold buffers for ``ctrl[0]``'s path from
  ``axi_clk``, and the cell after them takes the new gate's output too, since PARITY's
  path from ``clk`` cannot afford them. Each clear net is cut at its sticky bit's gate,
  and the read-back of CTRL bit 3 enters the repeaters that carry TILES bit 3 to the
  read multiplexer.
- Only the changed nets are routed. Every other wire is fixed for the router, so that
  no neighbour or clock trunk moves. A net whose pins change loses its wire and is
  routed anew, so the mask list holds every layer that such a net used. The record lists
  the layers on which wires changed.
- Every changed path is timed as new through the partitions' views and flat, at SS and
  FF in both modes. A hold or slew miss is mended with spares (an inverter pair as
  delay) or with the routes, never with a new cell.

Verification
^^^^^^^^^^^^

- The bench is the parity change's with one more patch, ``grade/eco22_tb.patch``. It
  changes the register test where the specification changes (CTRL's four bits and ID)
  and adds six runs: an event at each edge of a clear for DONE and for PARITY, and the
  parity stop with its four ways out and a reset of each domain in mid-stop. The two
  clear runs must fail on release 2.1's RTL (``make bench-r22-on-r21``).
- The pin trace compares release 2.2's RTL with release 2.1's in every cycle of the 13
  locked runs (``make check-trace-r22``). ID bit 0 may differ, and so may a cycle where
  an event meets a clear, which the trace names.
- Sign-off's ``sce_top_1250_eco`` judges the changed top under the grade top's locked
  limits: the frozen check against release 2.1's final top, the equivalence with a
  synthesis of the changed RTL, the bench above, timing, power and IR.
- ``make checks-1250`` runs the project's checks on release 2.2, and ``make
  eco22-record`` compares the changed DEF with its start.

Release 1.2: a functional change of the 1,125 MHz line's top
-------------------------------------------------------------

Release 1.2 brings the 1,125 MHz top to register map revision 1.1, the behaviour of
release 2.2 at every pin and register, so that one driver serves both lines (*Bojnurd-SCE
interface*, sections Registers and Parity stop). Every layer of the top may change, while
the lanes and the array keep release 1.1's layouts, views and sign-off. The change is a
functional ECO with new cells on release 1.1's final top.

RTL and synthesis
^^^^^^^^^^^^^^^^^

The RTL is release 1.1's (``rtl/`` with the parity change) with ``grade/rtl_eco22.patch``,
which applies to it without fuzz: the register file, the status unit and the top's wiring
are the same text on both lines. ``make r12-rtl`` builds it in ``build/eco/r12/rtl``, and
``make r12-synth`` synthesizes the top by the 1,125 MHz rules:

============================== ========= ======= ==========
Netlist                        Cells     Flops   SLVT
============================== ========= ======= ==========
release 1.1's top synthesis    11,148    3,305   2.8%
synthesis of the changed RTL   11,204    3,308   2.2%
============================== ========= ======= ==========

Netlist change
^^^^^^^^^^^^^^

Release 2.2 found each net of the change by the structure of the grade's register file.
That structure is not in release 1.1's netlist: synthesis merged the enable multiplexers
into wider gates, and ``ctrl[0]`` reaches the load channel only in its complement. The
change is therefore taken from the synthesis of the changed RTL by
``scripts/eco12_compare.py``. It matches each net of the synthesis to a start net that
computes the same function, from registers, ports and partition pins forward, seeing
through the start's buffers and inverter pairs. A whole-netlist comparison is no use here,
because the two syntheses of nearly the same RTL differ in structure nearly everywhere
(about 3,000 unmatched gates, run on 24 December). The comparison is therefore limited to
the registers whose next state the RTL changes: the three new ones, the five sticky bits
and read data bits 0 and 3. Gates of their next-state logic that no start gate computes
are added, and those registers' D pins are cut over. The load channel's enable is cut
where ``ctrl_enable``'s tree reaches the load port and the loader. In release 1.1 that
tree runs from ``ctrl[0]``'s QN through six hold buffers and splits at logic gates, not at
a buffer, so each input that reaches the load port's or the loader's registers and none
of the register file's or the status unit's takes the new enable.

The netlist stage (``make r12-netlist``, ``flow/scripts/eco12_netlist.tcl``) on release
1.1's final top gave (24 December):

==================================== ============================================================
Item                                 Count
==================================== ============================================================
new registers                        3 (``ctrl[3]``, ``w_data[3]``, ``clear_seen``), SDFHx1
gates from the comparison            82
load channel's enable                3 (INV of ``ctrl[0]``'s complement, OAI21, INV)
inputs cut over                      9 (sticky bits 0 to 4, read data bits 0 and 3, and the
                                     enable at ``_13537_`` and ``_20035_``)
spare groups                         11 groups, 115 gates, 23 flops, 23 ties
cells added in all                   249
==================================== ============================================================

The plan's estimate of about 30 gates held for release 2.2, where the change was designed
by hand on the grade's structure. Here the next-state logic of the changed registers comes
whole from synthesis wherever the start has no gate of the same function, so the change
takes 85 gates. The start cells that the cuts leave unread stay, with their outputs open.

Sign-off's equivalence check judged the stage's database with the new flops hung on their
domains' clock nets (``make r12-equiv-trial``, since the clock stage is not written): 6 of
6 items passed against the synthesis of the changed RTL, with scan_en at 0. Its first run
failed on ``ctrl[0]`` and read data bit 0, because the stage had cut ``ctrl_enable`` at the
first buffer whose loads reach no register file register within eight cells. That buffer
was the first of the six hold buffers, which also carry ``ctrl[0]``'s own feedback; the
search now follows the tree to the load channel's registers.

Layout stages
^^^^^^^^^^^^^

Each stage saves a database and finds every object by query (``make r12-netlist
r12-place r12-clock r12-scan r12-route r12-final``, run on 24 December):

- netlist: the comparison's cells and cuts, and the spare groups.
- place: each new cell in the fill at the mean of its placed neighbours (88 cells, each
  within 0.9 um of that mean), a new register by its next-state logic so that it stands
  in its clock domain's region, and each spare group at its unit's central cell. The
  request, response, arbiter and pool groups keep out of the strip's band under the
  multiply array (x 125 to 275 um) and stand 14.7 to 72.4 um from their units, the other
  seven within 0.8 um. Only the fill under a new cell is taken out (280 cells) and the
  gaps are filled again (445 cells); no start cell moves.
- clock: each of the 26 new flops on the nearest free-running leaf of its domain, at most
  four new sinks a leaf (15 leaves touched, stubs of 0.4 to 10.6 um). The leaves of the
  load and store pin registers and of chain 10's head take none (15 leaves excluded).
- scan: the new flops between the two chain neighbours where each adds the least wire.
  Traced from the netlist, chain 10 goes from 3,234 flops (true at the port) to 3,256
  (true) and chain 11 from 67 (inverted) to 71 (inverted). The scan check of the final
  netlist shifts every chain (``make checks-r12``).
- route: the 280 nets that the change touched, with the clock tree's other wires fixed,
  and no routing violation left. With every signal wire fixed, the router found no
  access to seven pins of new cells that stand under neighbours' wires, so other signal
  wires are left free. Against the start, 343 nets changed, the 63 beyond the change's
  own moved by the router beside new cells. ``make r12-record`` lists each changed net
  with its reason.
- final: the flow's final report and GDS.

These are the figures of the first layout (run ``r12-first``). Its partial sign-off failed
on slew, hold, setup, port buffers and the frozen clock tree, and the fixes went into the
stages, not into a repair on the routed database (record *Release 1.2*): a BUFx4 for each
start net that feeds the comparison's gates (85), hold buffers in front of ``clear_seen``
and four other registers (18), input buffers for ``s_axi_wdata[3]`` and ``test_mode``,
whose port nets the start reads through no buffer of its own (2), new flops stitched
beside chain flops of their own leaf, and the frozen check's exception of the 26 new
sinks. The netlist stage's count therefore goes from 249 to 354 cells (249 + 85 + 18 + 2).
The sixth layout (run ``r12-sixth``, 440 nets changed: 239 new, 149 that gained or lost a
pin, and 52 neighbours that the router moved beside a new cell or a new wire) passes
equivalence, frozen, placement, electrical, slack (+16.2 ps setup, +1.0 ps hold), clocks
and routing. A repair stage on the routed database for what the whole sign-off finds is
not written.

A trial on release 1.1's final top showed how the router treats a net that gains a pin.
One SDFHx1 was hung on the leaf ``clknet_leaf_11_clk`` (26 sinks), with every other
signal wire fixed, and routed incrementally. The leaf kept all 299 items of its old wire,
and the router added 10 for the new branch, so the wire grew from 30.75 to 31.01 um. The
new flop stood on a decap's site without regard to its neighbours, so its own pins were
left with 10 violations, which the trial did not judge, so it shows the wire kept, not a
clean stub. The clock stage of the change puts each new flop on a legal site in the fill,
and the routing stage's stubs left no violation (``r12-sixth``). A new clock sink can
therefore get a stub with the leaf's wire held, which the design review asks for
(row R12-1).

The next metal-only change of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.2's mask list took M5 to M7 and V4 to V6 because each changed net was routed
anew as a whole. The trial above shows that the router keeps a net's wire when the net
only gains a pin. In release 2.2 the changed nets of the start also lost pins at the cuts,
which leaves part of the old wire dangling. The next metal change should therefore cut a
pin by removing the dangling segment of the wire from the database before routing, leave
the rest of the net's wire in place, and connect the new pin, so that the router adds only
the branch. For release 2.2 that would have kept the start nets' upper-layer wires and
left the mask list at the new branches' layers (M2 to M4 and V1 to V3, with M5 to M7 only
where PARITY's two nets were moved up on purpose). The trimming step was not tried.

Verification
^^^^^^^^^^^^

- Bench: the 1,125 MHz line's bench with ``grade/eco22_tb.patch``, which applies to it
  without fuzz. ``make bench-r12`` passes 19 of 19 runs on release 1.2's RTL, ``make
  bench-r12-on-r11`` sees both clear runs fail on release 1.1's RTL at a clear's first
  edge. Sign-off's bench takes at most twelve runs, and release 1.1's configuration
  has twelve already (eleven locked runs and the parity run), so release 1.2's twelfth
  run, ``release22``, chains the parity run with the six runs of the clear and the stop. ``make bench-r12-chain`` passes that run on 1.2 and sees
  it fail on 1.1.
- Pin trace: ``make check-trace-r12`` compares release 1.2's RTL with release 1.1's in
  every cycle of the 13 locked runs. Only the register test differs, in 72 cycles of ID
  bit 0 and 290 cycles of CTRL bit 3. No event met a clear in these runs.
- The two lines: ``make check-trace-lines`` compares every pin of the 19 runs of release
  1.2's bench on release 1.2's RTL and on the grade's release 2.2 RTL, which must be
  equal in every cycle.
- Review runs: ``eco/r12_review_tb.patch`` adds seven runs to a copy of release 1.2's
  bench, kept apart from the bench that sign-off runs, for the event edges and load
  channel cases that the review of the specification raised (design review, V12 rows).
  ``make bench-r12-review`` runs them on release 1.2's RTL, and ``make
  bench-r12-review-on-r11`` sees the three first-edge clear runs (OVERFLOW, ORDER and
  HEADER) lose their event on release 1.1's.
- The weight port's spare entry: ``make proof-weight-port`` (see the design review).
- Sign-off: the configuration ``sce_top_eco2`` includes the top's locked limits, reads
  release 1.1's lane and the array through their views, takes the synthesis of the
  changed RTL as the reference of its equivalence check, runs the patched bench, and
  holds the layout to release 1.1's final top by its frozen check, with the ports, pins,
  pin order, outline, placement and clock tree kept and the 26 new clock sinks excepted
  by name with the reason. At release 1.2's commit ``make signoff`` ran it after release
  1.1's configurations and then ``make checks-r12``; release 1.3 replaces it.
- The RTL and bench patches are release 2.2's own files (``grade/rtl_eco22.patch`` and
  ``grade/eco22_tb.patch``), read by both lines, so an edit of either changes both
  releases. Release 2.2 is released, so neither file may change; ``scripts/compare_builds.sh``
  at a release commit compares both lines' changed tops with their release builds.

Releases 1.3 and 2.3: both tops laid out anew
---------------------------------------------

Three faults sent both lines' tops through the flow again rather than through another
ECO. The probe engine's latency assertions and the crossbar's one-cycle hop fired after a
core reset of one or two cycles. The synthesis script still held a setup false path on
the reset nets whose reason had gone, and without it every top's netlist changes. And no
delivery of the two clock pins met both ports' budgets and the crossings as signed off,
because the ``axi_clk`` tree reached its registers about 200 ps before ``clk``'s.

- RTL: each probe check also asks for the core out of reset at the earlier edges that it
  samples, and the crossbar's hop at the edge that its attempt starts at. The design is
  unchanged, and so are the lanes' and arrays' netlists. The revision 1.1 RTL of both
  lines (``make r12-rtl`` and ``grade-r22-rtl``) takes the mend from ``rtl/``.
- Clock delivery: both pins early by the mean arrival at the ``clk`` registers, with
  their rising edges in phase within 20 ps. The tree step puts delay stages in front of
  the ``axi_clk`` root until the two means agree, and the SDCs carry the 20 ps as
  uncertainty between the clocks (budgets, Clock insertion). The integration notes give
  each line's insertions, and the Liberty views say the delivery in their library
  comment.
- Layout: ``flow/releases.mk`` builds each line's top in a folder of its own over copies
  of the partitions that the line ships (release 1.1's lane for the 1,125 MHz line), with
  the frozen flow's stages and settings. The earlier tops' ECO and metal stages stay in
  ``eco/`` and ``grade/`` and build their releases at those releases' commits.
- Verification: ``make bench-reset`` and ``bench-reset-1250`` run a core reset of one and
  of two cycles in a compute in the simulator, which checks the assertions. ``make
  check-delivery-r13`` and ``check-delivery-r23`` time each top from its sign-off run under
  the stated delivery at SS, TT and FF in both modes. The sign-off configurations
  ``sce_top_r13`` and ``sce_top_1250_r23`` take the revision 1.1 RTL's synthesis as the
  reference of their equivalence check and have no frozen table, since nothing of the
  earlier tops is kept but the outline, pins, macro places and supply straps, which the
  frozen flow's own settings fix.
