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
  budgets document sets a limit of 320 ps at the slow corner for the top's insertion.
- The scratchpad channels have 578 ps of the period outside the block, on inputs and
  outputs alike; AXI and ``irq`` have half of the ``axi_clk`` period outside.

Resets and test
---------------

- ``rst_n`` and ``axi_rst_n`` are asynchronous inputs, synchronized inside the block.
  Both assertion and release take two clock edges of their own domain, and the clocks
  must run while a reset is held.
- In functional use ``test_mode`` and ``scan_en`` are tied low. Scan shift runs at
  10 ns on both clocks, with ``test_mode`` and ``scan_en`` high, over the twelve chains
  listed in the interface specification.

Power
-----

- One supply pair, VDD and VSS (0.7 V typical, 0.63 V at the slow corner). The static
  IR-drop limit of 2.5% per rail is split 1.5% for the top's mesh and 1.0% inside each
  partition, measured from the bumps over the block.

Hand-off views
--------------

``make handoff`` is planned to collect the GDS, LEF, Liberty at the three corners,
netlist, SPEF and SDC of each level. The views are not built yet.
