Release 1.2: layouts of the change (runs ``r12-first`` to ``r12-sixth``)
=========================================================================

Release 1.2 is in progress. This record holds the layouts of the change on release 1.1's
final top and the partial sign-offs that judged them. Nothing here is signed off.

First layout
------------

``make r12-netlist r12-place r12-clock r12-scan r12-route r12-final`` on 24 December, each
from the database of the one before (plan, *Release 1.2*, section Layout stages):

======================= ===================================================================
Stage                   Result
======================= ===================================================================
netlist                 3 registers and 85 gates of the change, 9 inputs cut over, 11 spare
                        groups (115 gates, 23 flops, 23 ties); 249 cells added
place                   280 fill cells taken out under new cells, 445 put back in the gaps;
                        no start cell moved; placement check clean
clock                   26 new sinks on 15 leaves, stubs of 0.4 to 10.6 um; 15 leaves
                        excluded (load and store pin registers, chain 10's head)
scan                    chain 10 from 3,234 (true) to 3,256 (true), chain 11 from 67
                        (inverted) to 71 (inverted), traced from the netlist
route                   280 nets routed, no violation; 343 nets changed against the start
                        (M2 to M7)
final                   DEF, netlist, SPEF, GDS
======================= ===================================================================

First sign-off (run ``r12-first``)
----------------------------------

``signoff run signoff/sce_top_eco2.toml --only
equiv,frozen,placement,routing,slack,clocks,electrical -j 8 --out build/signoff/r12-first``
(3 min 36 s). Excerpt::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 60 s
    FAIL  frozen       5 of 6 items passed, 69 s
            fail clock_tree: 26 changes: spare_u_csr_flop_0 (added), spare_u_csr_flop_1 (added), ...
    FAIL  electrical   6 of 13 items passed, 69 s
            fail slew/func/SS: 42 pins over; worst eco12_13608/D 0.5833 ns (at most 0.32), ...
            fail port_buffers: 13 ports meet logic with no buffer or pad between: axi_rst_n, rst_n, ...
    FAIL  slack        29 of 36 items passed, 69 s
            fail setup/func/SS: -0.00534 ns (at least 0), u_load_port.u_fifo.g_ring.read_ptr[0]$_DFFE_PP_/QN
                 to u_loader.tile_order$_DFFE_PP_/D; 1 of 8009 endpoints miss
            fail hold/func/FF: -0.090343 ns (at least 0), u_csr.status_clear[1]$_DFF_P_/QN
                 to u_status.clear_seen$_DFF_P_/D; 5 of 8003 endpoints miss
            fail hold/func/SS: -0.112 ns (at least 0), same path; 2 of 8003 endpoints miss
    PASS  clocks       16 of 16 items passed, 138 s
    PASS  routing      6 of 6 items passed, 213 s
    SIGNOFF FAIL sce_top_eco2 (not signed off): 4 passed; failed: frozen, slack, electrical

What the failures mean and what comes next:

- frozen, clock_tree: the 26 new flops are the tree's new sinks. The configuration does not
  yet except them by name with their reason. The ``placement`` item passed with the fill
  taken out under new cells.
- electrical, slew: 42 pins at SS, all on nets of new x1 gates that drive distant loads
  (worst 583 ps at ``eco12_13608/D``). The timing stage must size the new gates or buffer
  their nets beside the path.
- electrical, port buffers: new gates of the comparison read 13 input ports on the port's
  own net, not on the output of the start's input buffer. The netlist stage must take a
  port's buffered net.
- slack, hold: ``clear_seen`` takes the clears from ``axi_clk`` about 110 ps too early at
  every corner, as release 2.2 found at the grade (there by 8.3 ps, mended with an
  inverter pair); here it needs about 150 ps of delay on its D.
- slack, setup: one path of 5.3 ps through the load channel's enable, which now passes an
  OAI21 and an inverter.
- Not run: lock, design, bench, coverage, mutants, gatesim, rtl, structure, crossings,
  macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
  exceptions, levels, goals, faults, record. The project's checks (scan of the final netlist,
  reset, flat timing, IR) were not run on the change.

Fixes and the sixth layout
--------------------------

Each fix went into the stages and the whole chain of stages was run again:

================ ================================================================= =====================================
Run              Change                                                            Result
================ ================================================================= =====================================
``r12-second``   hold buffers (BUFx2) in front of ``clear_seen`` (6), sticky bit 3  hold -32.1 ps at FF; 1 port
                 (3), sticky bit 0 and ``w_data[3]`` (1 each); ports read past the  unbuffered (``s_axi_wdata[3]``)
                 start's input buffer
``r12-third``    9 and 6 hold buffers; an input buffer for ``s_axi_wdata[3]``,     hold -0.03 ps (one scan link);
                 which the start did not read; the enable's gates in SLVT           setup -5.0 ps; slew at 32 pins
``r12-fourth``   a BUFx4 for each start net that feeds the comparison's gates      electrical PASS, setup +13.6 ps,
                 (85), so that start drivers keep their load                        hold -0.5 ps (scan link)
``r12-fifth``    new flops stitched beside a chain flop of their own leaf where    frozen PASS; hold -3.5 ps at
                 possible (20 um penalty otherwise); the frozen check excepts the   sticky bit 1
                 26 new sinks by name with the reason
``r12-sixth``    one hold buffer at sticky bit 1                                    all seven checks run PASS
``r12-seventh``  the stages name the supply connections before connecting, since   grid PASS (it had found the 1,024
                 the database keeps none                                            added cells' supply pins on no
                                                                                    net); equiv, slack as before
================ ================================================================= =====================================

``signoff run signoff/sce_top_eco2.toml --only
equiv,frozen,placement,slack,electrical,clocks,routing -j 8 --out build/signoff/r12-sixth``::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  frozen       7 of 7 items passed, 64 s
    PASS  electrical   13 of 13 items passed, 70 s
    PASS  slack        36 of 36 items passed, 70 s
    PASS  clocks       16 of 16 items passed, 137 s
    PASS  routing      6 of 6 items passed, 228 s
    figures: ... setup_slack_ns=0.016162 hold_slack_ns=0.001017
    SIGNOFF PARTIAL sce_top_eco2 (not signed off): 7 passed

.. image:: img/sce_top_1.2_change.png
   :width: 100%

The 440 changed nets of the sixth layout (run ``r12-sixth``) over the strip's cells, x 0 to
415 um and y 0 to 50 um (``make r12-image``): the register file at the left, the status
unit, load port and loader in the middle.

Cells added in the sixth layout (354):

================================= ======
Cells                             Count
================================= ======
registers of the change           3
gates of the comparison           82
load channel's enable             3
input buffers                     2
buffers of start nets (taps)      85
hold buffers                      18
spare gates, flops, ties          115, 23, 23
================================= ======

The comparison's gates include copies of the two reset bypass gates (``u_core_reset`` and
``u_control_reset``), which the comparison did not match to the start's, so the sticky bits'
and ``clear_seen``'s reset comes through the copies. The equivalence check passes with them;
the four-state reset check has not been run on the change. The hold margin of +1.0 ps is
thin. Against the start's DEF (``scripts/eco22_record.py``), 1,024 cells were added and 389
fill cells removed with no start cell changed, and 440 nets changed on M2 to M7: the 388
that the routing stage routed and 52 neighbours that the router moved, which are not yet
listed with their reasons. The whole sign-off of the sixth layout, the project's checks on it (scan of
the final netlist, reset, flat timing, IR), the clock figures that R12-1 asks for and the
pictures have not been run or made.

Whole sign-off of the seventh layout
------------------------------------

``signoff run signoff/sce_top_eco2.toml -j 8`` on commit ``d5a6784`` (run ``r12-whole``,
started 15:43 UTC). Its checks as they ended::

    PASS lock, placement, size, structure, parasitics, electrical, slack, frozen, crossings,
         equiv, corners, design, grid, rtl, bench (16 of 16), macros, clocks, constrained,
         exceptions, sdc, coverage, routing, gatesim, lvs, mutants (2 of 2)
    N/A  rebuilt, antenna
    ERROR power        0 of 1 items passed, 505 s
            error run: macro.report: there is no file build/signoff/sce_lane_eco/report.json
    ERROR ir           0 of 1 items passed, 505 s
            error run: macro.report: there is no file build/signoff/sce_lane_eco/report.json

- power and ir read the lane's own sign-off report, release 1.1's ``sce_lane_eco`` run,
  which this build folder did not hold. ``make signoff`` runs that configuration first;
  here it was not run, so neither check was judged.
- The mutant check's survivors are release 1.1's known ones (``lane_port.sv`` line 23 and
  ``lane_probe.sv`` line 651); none is in the change.
- drc then passed (3 of 3 items, 2,125 s). The run ended ``SIGNOFF FAIL sce_top_eco2 (not
  signed off): 27 passed; failed: power, ir, levels, record``. levels also reads the lane's
  report, and record needs a row of this configuration in ``runs/signoff.csv``, which only a
  ``--record`` run writes. Figures: bench 20.66 cycles per voxel, 11,204 synthesized cells,
  setup +16.2 ps, hold +1.0 ps.
