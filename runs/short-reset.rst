Short core resets and the synthesis script
==========================================

The assertions of a core reset of one or two cycles
---------------------------------------------------

The latency checks of the probe engine (``g_check`` in ``lane_probe.sv``) put
``$past(..., 2)`` or ``$past(..., 1)`` in the antecedent under ``disable iff (rst_n !==
1'b1)``, and the crossbar's one-cycle hop (``a_one_cycle_hop`` in
``sce_xbar_network.sv``) starts an attempt at an edge whose sampled values predate a
reset there. ``disable iff`` reads ``rst_n`` as it stands after the edge, and a core
reset of one or two cycles has ended by then, so the first attempts after it judged a
search that the reset had discarded.

Runs ``short_reset_1`` and ``short_reset_2`` (``eco/reset_tb.patch`` on the release
bench, ``make bench-reset`` and ``bench-reset-1250`` in the simulator, which checks the
RTL's concurrent assertions): ENABLE, a weights block into bank 0 and a 45-voxel tile
(a 4 x 4 x 4 box at 70%, a fifth halo), ``rst_n`` low for one or two ``clk`` cycles 10,
20, 30, 40 and 50 edges after the tile's last voxel, and after each reset a weights
block and a tile checked against the model.

On release 1.2's RTL as built from commit ``93f6356`` (run ``short-reset-before``, the
mend reversed in a copy of ``build/eco/r12/rtl``):

.. code-block:: text

   short_reset_1    FAIL    0.61 s  22 failed assertions, last line: BENCH PASS
     sce_xbar_network.sv:89     9, first at edge 1663 (1477963 ps) in sce_tb.dut.u_xbar.u_response.g_check_source[0].g_check_dest[0].a_one_cycle_hop
     lane_probe.sv:684         11, first at edge 1664 (1478852 ps) in sce_tb.dut.u_lane0.u_probe.g_check[0]
     lane_probe.sv:691          1, first at edge 4447 (3952939 ps) in sce_tb.dut.u_lane1.u_probe.g_check[0]
     lane_probe.sv:687          1, first at edge 5734 (5097082 ps) in sce_tb.dut.u_lane1.u_probe.g_check[0]
   short_reset_2    FAIL    0.54 s  14 failed assertions, last line: BENCH PASS
     lane_probe.sv:684         12, first at edge 1615 (1435291 ps) in sce_tb.dut.u_lane0.u_probe.g_check[0]

The pins and the results were right throughout; the 10-edge point fired nothing. Release
2.2's RTL failed the same way. A first mend of the probe checks alone left the crossbar's
hop failing in ``short_reset_1``, which named the second check. With both mended (run
``short-reset-after``) both runs pass on both lines' RTL, and the bench's own checks fail
on a corrupted result (``+corrupt=10`` and ``+corrupt=94``). The other runs of the patched
bench pass unchanged. Verilator compiles the bench with the assertions on too: it stopped
at ``lane_probe.sv:684`` before the mend and missed the crossbar's hop, so the runs stay
in the simulator.

Synthesis ignores assertions: the netlists of every lane and array, frozen, parity change
and both lines, are byte for byte as before the mend, and so are both lines' revision 1.1
tops synthesized with and without the crossbar's mend (the script and SDC of commit
``be393b2``, ``make r12-synth`` and ``grade-r22-synth`` against copies of their RTL with
the mend reversed).

The reset false path of the synthesis script
--------------------------------------------

The synthesis script gave a setup false path from ``rst_n`` and ``axi_rst_n`` through the
nets ``core_rst_n`` and ``control_rst_n``. Removed, the lanes' and arrays' netlists are
byte for byte as before, and every top's netlist changes: the frozen top went from
11,148 to 11,085 cells. We did not trace the cause; the likely one is that synthesis now
times the reset bypass paths against the reset pins' 444 ps maximum delay, where
sign-off's case analysis on ``test_mode`` cuts them. The net ``core_rst_n`` also lost its
name, which the top's placement hook had looked up; the hook now finds the bypass cell. The tops of both lines were
therefore laid out anew (record *Clock delivery of the two clock pins*).
