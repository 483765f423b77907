Bojnurd-SCE integration notes
=============================

These notes are for the chip team that places Bojnurd-SCE. The pins, stream formats,
registers and resets are in *Bojnurd-SCE interface*; the budgets behind the numbers
below are in *Bojnurd-SCE budgets*.

Block
-----

- ``sce_top`` is one hard macro of about 415 x 220 um with the long side south. It
  routes signals on M2 to M7; M8 and M9 carry its power mesh, which the chip's bumps
  feed directly.
- AXI4-Lite, ``irq`` and the test pins are on the west edge, the scratchpad port and
  ``clk``/``rst_n`` on the south edge, ``clk`` at its center.
- The block holds 18 SRAM macros inside its partitions; none is visible at the top.

Clocks and timing
-----------------

- ``clk`` runs at 889 ps and ``axi_clk`` at 1,778 ps. ``axi_clk`` must be a half-rate
  clock from the same source, with its rising edges in phase with ``clk`` at the
  block's pins; the block times paths between them as synchronous.
- Port budgets count from the mean clock arrival at the block's registers. The chip's
  clock tree must therefore deliver ``clk`` and ``axi_clk`` to the block's pins early
  by the block's own insertion delay, which the delivered Liberty view states. The
  budgets document sets a limit of 320 ps at the slow corner for the top's insertion,
  and the signed-off top has 276 ps at SS, 208 ps at TT and 172 ps at FF, with 14 ps
  of skew (run ``signoff-closure``).
- The scratchpad channels have 578 ps of the period outside the block, on inputs and
  outputs alike; AXI and ``irq`` have half of the ``axi_clk`` period outside.

Resets and test
---------------

- ``rst_n`` and ``axi_rst_n`` are asynchronous inputs, synchronized inside the block.
  Both assertion and release take two clock edges of their own domain, and the clocks
  must run while a reset is held.
- In functional use ``test_mode`` and ``scan_en`` are tied low. Scan shift runs at
  10 ns on both clocks, with ``test_mode`` and ``scan_en`` high, over the twelve chains
  listed in the interface specification. With the changed lane of release 1.1, every
  lane's chain 1 holds six flops more than the frozen lane's, so chip test sees these
  lengths (in flops, every stage inverting):

  ================================= ========= =====================
  Top chains                        Flops     Polarity at the port
  ================================= ========= =====================
  0, 2, 6, 8 (lanes' chain 0)       2,578     true
  1, 3, 7, 9 (lanes' chain 1)       2,583     inverted
  4 (multiply array's chain 0)      2,555     inverted
  5 (multiply array's chain 1)      2,554     true
  10 (top, ``clk``)                 3,234     true
  11 (top, ``axi_clk``)             67        inverted
  ================================= ========= =====================

  The chain list of the changed lane is ``scan_chains.txt`` in ``build/handoff/eco/sce_lane``.

Power
-----

- One supply pair, VDD and VSS (0.7 V typical, 0.63 V at the slow corner). The static
  IR-drop limit of 2.5% per rail is split 1.5% for the top's mesh and 1.0% inside each
  partition, measured from the bumps over the block.
- The block's supply pins are its M9 straps: 1.6 um wide, one VDD and one VSS strap in
  every 6 um, running north-south over the whole die. M8 below them runs east-west at
  the same pitch.
- The bump map that the block was signed off with is a 50 um square grid on each rail,
  with the VSS bumps halfway between the VDD bumps in both directions (about 35 um
  between neighbours of opposite rails): 45 VDD and 32 VSS bumps, each a 16 um pad
  that lands on every M9 strap of its net beneath it. The first VDD bump sits at
  (8.68, 9.07) um and the first VSS bump at (33.68, 34.07) um from the die's lower left
  corner. A coarser bump grid or a smaller pad raises the top's drop, which is
  within its share by about 0.15% of the supply.
- Power at the sign-off workload (typical corner): 29.0 mW for each lane, 24.7 mW for
  the multiply array and about 8 mW for the top's own cells, 148.5 mW in all. The
  SRAMs' power comes from their typical views and is an estimate.

Hand-off views
--------------

``make handoff`` collects, for each level in ``build/handoff/LEVEL``: the GDS, the
netlist, the SPEF, the abstract LEF, Liberty views at the slow, typical and fast
corners (each written in a session of its own), and the SDC of the functional and
the shift mode. Each of the top's views reads the partitions' views of its own
corner. Before this was so, the top's typical and fast views read the partitions'
slow views, and the fast view's slowest clock-to-output was 486 ps in place of
364 ps, which would have hidden hold misses at the chip (record *Release 1.0*). These views are estimates in two ways, which the budgets document
explains: the SRAMs have a typical view only, which stands in at every corner with a
10% derate, and the top's own timing reads the partitions through their abstracts.
Flat timing of the whole hierarchy is part of ``make checks``.

For the key-bank parity change and its scan step, ``make handoff`` also fills
``build/handoff/eco``: the changed lane's GDS, netlist, SPEF, LEF, Liberty at three
corners, SDC and chain list, and the
top's GDS merged with the changed lane, with the top's LEF and Liberty at three
corners written again over the changed lane's views of each corner. The top's own
layout, netlist, parasitics and constraints are unchanged by the change.

Release 1.2
-----------

Release 1.2 brings the 1,125 MHz line to register map revision 1.1, the behaviour of
release 2.2 of the grade at every register and pin in functional use. The lanes and the
multiply array are release 1.1's, with their layouts, views and chain lists. The top is
release 1.1's final top with the change in new cells: no start cell moved, the pins,
outline and supply straps are the same, and the clock tree keeps its cells and wires
with 26 new sinks on 15 of its leaves (record *Release 1.2*). What the chip takes:

- Every layer of the top: its GDS, netlist, SPEF and Liberty at three corners are new.
  Its abstract LEF equals release 1.1's byte for byte, and so does the SDC that its views
  are written with. The top's SDC files are release 1.1's; ``s_axi_wdata[3]`` is read
  now and carries the AXI input delay of the other data bits.
- The top's insertion is 278 ps at SS, 210 ps at TT and 173 ps at FF, with 14 ps of
  skew (run ``r12-record-2``), against 276, 208 and 172 ps in release 1.1.
- Power at the sign-off workload (typical corner): 149.02 mW in all, against 148.96 mW
  in release 1.1; the lanes and the array are release 1.1's, so the difference is the
  top's own cells. The summed static IR drop is 2.04% on VDD and 2.00% on VSS.
- The chains keep release 1.1's lengths and polarities but the top's own two, which take
  the change's registers and the spare flops:

  ================================= ========= =====================
  Top chains                        Flops     Polarity at the port
  ================================= ========= =====================
  0, 2, 6, 8 (lanes' chain 0)       2,578     true
  1, 3, 7, 9 (lanes' chain 1)       2,583     inverted
  4 (multiply array's chain 0)      2,555     inverted
  5 (multiply array's chain 1)      2,554     true
  10 (top, ``clk``)                 3,256     true
  11 (top, ``axi_clk``)             71        inverted
  ================================= ========= =====================

Software needs no change of its own for release 1.2: one driver serves both lines at
revision 1.1 (section Release 2.2 of the grade below).

``make handoff`` collects release 1.2's top in ``build/handoff/r12/sce_top``: GDS,
netlist, SPEF, abstract LEF, Liberty at three corners, the SDC of both modes and the
chain list, with the change's database, DEF and stage reports in
``build/handoff/r12/sce_top/change``. The lanes and the array are those of
``build/handoff/eco/sce_lane`` and ``build/handoff/sce_mac``.

The 1,250 MHz grade
-------------------

The grade drops into the place of the 1,125 MHz engine: the same die of 415.152 x
222.21 um, the same pins on the same layers and shapes, the same bump map and supply
straps, and the same ports, registers and resets. What the chip sees differently:

- ``clk`` runs at 800 ps and ``axi_clk`` at 1,600 ps, still a synchronous half-rate
  clock in phase with ``clk``. The scratchpad channels keep 578 ps outside the block,
  the AXI ports 50% of ``axi_clk`` (800 ps), and the test ports 10% in functional
  mode. The top's insertion is 278 ps at SS, with 13 ps of skew (run ``grade-1250``).
- Power at the sign-off workload (typical corner), for the chip's supply plan. Release
  2.1 keeps within release 1.1's envelope; its drop figures come from the release
  record.

  ============ ============ ============ ============
  Level        Release 1.1  Release 2.0  Release 2.1
  ============ ============ ============ ============
  each lane    29.04 mW     32.34 mW     26.00 mW
  array        24.73 mW     27.86 mW     23.68 mW
  top's own    8.07 mW      8.98 mW      8.80 mW
  engine       148.96 mW    166.21 mW    136.49 mW
  ============ ============ ============ ============

- In release 2.1 the lanes' feature banks and the array's weight banks are clocked
  through clock gates inside the partitions. The partitions' insertion at their clock
  pins, from their slow views, is 138 to 165 ps for the lane (141 to 166 ps in release
  2.0) and 144 to 170 ps for the array (152 to 188 ps), so the top's tree was balanced
  again over the new views (run ``power-2.1-d``).
- Every flop is on a chain but the reset synchronizers' stages. The spare flops are on
  the chains too, so the chain lengths differ from release 1.1's. Release 2.1 adds the
  top's own spare flops, which lengthen chains 10 and 11 (3,234 and 67 flops in
  release 2.0) and turn chain 10's polarity:

  ================================= ========= =====================
  Top chains                        Flops     Polarity at the port
  ================================= ========= =====================
  0, 2, 6, 8 (lanes' chain 0)       2,595     inverted
  1, 3, 7, 9 (lanes' chain 1)       2,594     true
  4 (multiply array's chain 0)      2,567     inverted
  5 (multiply array's chain 1)      2,567     inverted
  10 (top, ``clk``)                 3,255     inverted
  11 (top, ``axi_clk``)             69        inverted
  ================================= ========= =====================

``make handoff-1250`` collects the grade's views in ``build/handoff/g1250/LEVEL``: GDS,
netlist, SPEF, abstract LEF, Liberty at three corners, the SDC of both modes (the
functional one at 800 ps) and each level's chain list.

Release 2.2 of the grade
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.2 changes the grade's top in metal only: release 2.1's cells, their places
and the fill are the chip's base layers and stay, and the lanes and the array are
release 2.1's. What the chip takes for release 2.2:

- The top's GDS, netlist, SPEF and Liberty at three corners, which are new, and its
  abstract LEF, which equals release 2.1's byte for byte. The SDC files are those of
  release 2.1, whose constraints the change does not alter; ``s_axi_wdata[3]`` is
  read now and carries the AXI input delay of the other data bits.
- The mask list of the revision: M2 to M7 and V1 to V6. M1, M8, M9 and every base
  layer stay.
- The chains keep their lengths and polarities. The three spare flops that the change
  uses stay on their chains, so a scan pattern of release 2.1 shifts unchanged, but
  their captured values differ.

``make handoff-1250`` collects release 2.2's views in ``build/handoff/g1250/LEVEL`` as
above, and the change's database, DEF, list of changes and record in
``build/handoff/g1250/sce_top/change``.

Software reads the revision in ID, and one driver serves both lines: 0x5CE0_0101 is
revision 1.1 (release 1.2 of the 1,125 MHz line and release 2.2 of the grade), and
0x5CE0_0100 revision 1.0 (releases 1.0 and 1.1, 2.0 and 2.1). On a 0x5CE0_0101 engine:

- CTRL bit 3 (PARITY_STOP) holds the load channel while STATUS.PARITY is set, as ENABLE
  at 0 would. Software that sets it clears PARITY, or PARITY_STOP, once it has dealt
  with the failure, and the channel goes on with the block that waited. ENABLE reads
  back as written throughout, and ``irq`` is unchanged by the stop.
- A STATUS clear no longer loses an event at the first of its two ``clk`` edges.

On a 0x5CE0_0100 engine (releases 1.0 and 1.1 of the 1,125 MHz line, and releases 2.0
and 2.1 of the grade),
a STATUS clear can lose an event of any of the five bits (interface, Registers).
Software finds a lost DONE from TILES and a lost OVERFLOW or ORDER in the tile's end
beat, and clears HEADER and PARITY only while the load channel is idle with ENABLE at
0. CTRL bit 3 reads 0 there, so software can also tell the engines apart by writing it.
