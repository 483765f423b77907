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
  block's pins, and the block times paths between them as synchronous.
- The chip delivers both pins early by the block's insertion, the mean arrival at the
  registers of ``clk``: 279 ps at SS, 213 ps at TT and 179 ps at FF for release 1.3
  (run ``r13-record``). The block's ``axi_clk`` tree has delay stages at its
  root, so its registers see the clock within 7 ps of that at every corner, and one
  insertion serves both pins.
- The two pins may differ in phase by up to 20 ps either way. The block's SDC holds
  that as uncertainty on every path between the clocks (47 ps for setup, 28 ps for
  hold), and ``make check-delivery-r13`` times the ports and every crossing under
  this delivery at SS, TT and FF in both modes.
- The Liberty views state the clock tree path of each pin, and their library comment
  states the delivery.
- Port budgets count from the mean clock arrival at the block's registers. The
  scratchpad channels have 578 ps of the period outside the block, on inputs and
  outputs alike; AXI and ``irq`` have half of the ``axi_clk`` period outside. The
  budgets document sets a limit of 320 ps at the slow corner for the top's insertion.

Resets and test
---------------

- ``rst_n`` and ``axi_rst_n`` are asynchronous inputs, synchronized inside the block.
  Both assertion and release take two clock edges of their own domain, and the clocks
  must run while a reset is held.
- In functional use ``test_mode`` and ``scan_en`` are tied low. Scan shift runs at
  10 ns on both clocks, with ``test_mode`` and ``scan_en`` high, over the twelve chains
  listed in the interface specification. Chip test sees these lengths in release 1.3
  (in flops, every stage inverting):

  ================================= ========= =====================
  Top chains                        Flops     Polarity at the port
  ================================= ========= =====================
  0, 2, 6, 8 (lanes' chain 0)       2,578     true
  1, 3, 7, 9 (lanes' chain 1)       2,583     inverted
  4 (multiply array's chain 0)      2,555     inverted
  5 (multiply array's chain 1)      2,554     true
  10 (top, ``clk``)                 3,235     inverted
  11 (top, ``axi_clk``)             69        inverted
  ================================= ========= =====================

  Each level's chain list is ``scan_chains.txt`` in ``build/handoff/r13/LEVEL``.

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
  the multiply array and 7.9 mW for the top's own cells, 148.78 mW in all (run
  ``r13-record``). The summed static IR drop is 1.74% on VDD and 1.66% on
  VSS. The SRAMs' power comes from their typical views and is an estimate.

Hand-off views
--------------

``make handoff`` collects release 1.3 in ``build/handoff/r13/LEVEL``, for each level:
the GDS, the netlist, the SPEF, the abstract LEF, Liberty views at the slow, typical
and fast corners (each written in a session of its own), the SDC of the functional and
the shift mode and the chain list. The lane is release 1.1's changed lane and the
multiply array the frozen one; the top is laid out anew for release 1.3, so every one
of its layers is new, while its outline, pins, bumps and supply straps stay. Each of the
top's views reads the partitions' views of its own corner. These views are estimates in
two ways, which the budgets document explains: the SRAMs have a typical view only, which
stands in at every corner with a 10% derate, and the top's own timing reads the
partitions through their abstracts. Flat timing of the whole hierarchy is part of
``make checks-r13``.

The 1,250 MHz grade
-------------------

The grade drops into the place of the 1,125 MHz engine: the same die of 415.152 x
222.21 um, the same pins on the same layers and shapes, the same bump map and supply
straps, and the same ports, registers and resets. Its current release is 2.3, whose
top is laid out anew like release 1.3's. What the chip sees differently:

- ``clk`` runs at 800 ps and ``axi_clk`` at 1,600 ps, still a synchronous half-rate
  clock in phase with ``clk`` within the same 20 ps. The chip delivers both pins early
  by 267 ps at SS, 202 ps at TT and 168 ps at FF (run ``r23-record``), and
  ``make check-delivery-r23`` times the grade's top under that delivery. The scratchpad
  channels keep 578 ps outside the block, the AXI ports 50% of ``axi_clk`` (800 ps),
  and the test ports 10% in functional mode.
- Power at the sign-off workload (typical corner), for the chip's supply plan:

  ============ ============ ============
  Level        Release 1.3  Release 2.3
  ============ ============ ============
  each lane    29.04 mW     26.00 mW
  array        24.73 mW     23.68 mW
  top's own    7.91 mW      8.95 mW
  engine       148.78 mW    136.64 mW
  ============ ============ ============

- The lanes' feature banks and the array's weight banks are clocked through clock
  gates inside the partitions, so the partitions' insertion at their clock pins, from
  their slow views, is 138 to 165 ps for the lane and 144 to 170 ps for the array.
- Every flop is on a chain but the reset synchronizers' stages. The spare flops are on
  the chains too, so the chain lengths differ from the 1,125 MHz line's:

  ================================= ========= =====================
  Top chains                        Flops     Polarity at the port
  ================================= ========= =====================
  0, 2, 6, 8 (lanes' chain 0)       2,595     inverted
  1, 3, 7, 9 (lanes' chain 1)       2,594     true
  4 (multiply array's chain 0)      2,567     inverted
  5 (multiply array's chain 1)      2,567     inverted
  10 (top, ``clk``)                 3,256     true
  11 (top, ``axi_clk``)             71        inverted
  ================================= ========= =====================

``make handoff-1250`` collects release 2.3's views in ``build/handoff/r23/LEVEL``: GDS,
netlist, SPEF, abstract LEF, Liberty at three corners, the SDC of both modes (the
functional one at 800 ps) and each level's chain list.

Software
--------

Software reads the revision in ID, and one driver serves both lines: 0x5CE0_0101 is
revision 1.1 (releases 1.2 and 1.3 of the 1,125 MHz line and releases 2.2 and 2.3 of
the grade), and 0x5CE0_0100 revision 1.0 (releases 1.0 and 1.1, 2.0 and 2.1). On a
0x5CE0_0101 engine:

- CTRL bit 3 (PARITY_STOP) holds the load channel while STATUS.PARITY is set, as ENABLE
  at 0 would. Software that sets it clears PARITY, or PARITY_STOP, once it has dealt
  with the failure, and the channel goes on with the block that waited. ENABLE reads
  back as written throughout, and ``irq`` is unchanged by the stop.
- A STATUS clear no longer loses an event at the first of its two ``clk`` edges.

On a 0x5CE0_0100 engine, a STATUS clear can lose an event of any of the five bits
(interface, Registers). Software finds a lost DONE from TILES and a lost OVERFLOW or
ORDER in the tile's end beat, and clears HEADER and PARITY only while the load channel
is idle with ENABLE at 0. CTRL bit 3 reads 0 there, so software can also tell the
engines apart by writing it.
