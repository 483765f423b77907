Release 1.2: first layout of the change (run ``r12-first``)
===========================================================

Release 1.2 is in progress. This record holds the first layout of the change on release
1.1's final top and the first partial sign-off of it. Nothing here is signed off.

Stages
------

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

First sign-off
--------------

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
