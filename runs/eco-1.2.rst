Release 1.2: the change on release 1.1's final top
===================================================

This record holds the layouts of the change on release 1.1's final top, the partial
sign-offs that judged them, the whole sign-off of the last one and the change's record:
what was added, cut and routed, and the clocks and paths before and after. The release
run is recorded in *Release 1.2*.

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

Whole sign-off
--------------

``signoff run signoff/sce_top_eco2.toml -j 8`` on commit ``d5a6784`` (run ``r12-whole``)
passed 27 checks, DRC, LVS, equivalence, frozen, bench (16 of 16) and mutants (2 of 2)
among them. power, IR and levels ended in ERROR, since they read release 1.1's lane
sign-off report, which that build folder did not hold, and record needed a ``--record``
run first.

With release 1.1's lane signed off in the same folder (``signoff run
signoff/sce_lane_eco.toml``: SIGNOFF PASS, 30 passed), a ``--record`` run of the same
layout (run ``r12-record-1``) passed every check but levels::

    PASS  ir           2 of 2 items passed, 585 s
    PASS  lvs          7 of 7 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  drc          3 of 3 items passed, 1967 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail sce_mac: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sce_top_eco2 (not signed off): 29 passed; failed: levels

Without the array's own run, power counted the array by its Liberty alone and gave 124.29
mW, which the run wrote to ``runs/signoff.csv``. That row was not kept, since a release
run, which signs off the array first, would read the array's 24.73 mW and differ from it.
After a whole sign-off of ``sce_mac`` in the same folder (SIGNOFF PASS, 29 passed), the
``--record`` run was made again (run ``r12-record-2``)::

    PASS  frozen       7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  bench        16 of 16 items passed, 307 s
    PASS  power        4 of 4 items passed, 526 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  drc          3 of 3 items passed, 2301 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sce_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures are those of ``r12-record-1`` but for power (149.02 mW) and the top's IR drop
(1.33% VDD, 1.38% VSS), and they are the row of ``sce_top_eco2`` in ``runs/signoff.csv``.

Figures of the changed top against release 1.1's (run ``release-1.1``):

=============================== ============== ==============
Figure                          sce_top_eco    sce_top_eco2
=============================== ============== ==============
Setup slack, func SS (ps)       +33.8 (views)  +16.2 (views)
Hold slack, FF (ps)             +2.1 (views)   +1.0 (views)
Synthesized cells               11,148         11,204
Cells added                     -              354
Nets routed again               -              440
Power, all levels (mW)          148.96 (est.)  149.02 (est.)
Clock insertion at SS (ps)      276            278
Mutants killed (control)        96.7% (95%)    96.7% (95%)
=============================== ============== ==============

The record of the change
------------------------

``make r12-record`` compares the changed top's DEF with release 1.1's final top and holds
its counts to sign-off's; its self-test moves one start cell and fails. ``make
r12-timing`` reads the clocks and the changed paths from the sign-off runs of both tops
(``r12-record-1`` and a ``--only slack,clocks`` run of ``sce_top_eco`` on release 1.1's
top, setup +33.8 and hold +2.1 ps as released). The full lists are in ``runs/eco-1.2/``,
written by ``make r12-runs-files``: the netlist stage's cells and cuts, the placement
stage's places and spare groups, the clock stage's sinks and leaves, the scan stage's
stitches, the record and the timing tables.

::

    cells      96949 in the start; 1024 added (354 of the change, 670 fill), 389 fill removed, 0 changed
    pins       327 in the start, 0 changed
    nets       440 changed: 239 new, 149 with pins joined or cut, 52 neighbours moved by the router
    sign-off   cells_added 354, equal to the record's
    sign-off   nets_rerouted 440, equal to the record's
    PASS record: 354 cells added, no start cell or pin changed, 440 nets changed, each with its reason
    PASS record selftest: a moved start cell fails

Cuts, each a register's or gate's input moved from its start net to a new one:

========================================== ===== ================================== ===================
Input                                      Pin   New driver                         Reason
========================================== ===== ================================== ===================
``u_csr.s_axi_rdata[0]``, ``[3]``          D     ``eco12_13513``, ``eco12_13525``   read data of the
                                                                                    changed RTL
``u_status.sticky[0]`` to ``[4]``          D     ``eco12_13582`` to ``eco12_13609`` the clear acts once
``_13537_``, ``_20035_``                   C     ``eco12_load_enable_n``,           the parity stop
                                                 ``eco12_load_enable``              holds the load
                                                                                    channel
``u_status.clear_seen``, ``sticky[0]``,    D     hold buffers                       hold at FF
``[1]``, ``[3]``, ``u_csr.w_data[3]``
========================================== ===== ================================== ===================

Nets: each of the 440 is listed with its reason in ``runs/eco-1.2/record.txt``. 239 are
new, 149 gained or lost a pin (a cut, a tap, a hold buffer, a new clock sink or a chain
link), and 52 are neighbours whose wire alone changed. Each neighbour lies within 0.26 um
of a new wire (49) or a new cell (3), where the router moved it to make room; a neighbour
more than 5 um from both would fail the record. The target was a neighbour only where a
new cell's pins need access; the router also moved neighbours for the new wires' tracks.

Spare groups, each at its unit's central cell in the fill (placement stage's report, um):

============== ====== =================== =================== =========
Group          Cells  Unit                Group's mean        Distance
============== ====== =================== =================== =========
u_csr          14     (6.67, 27.14)       (6.38, 27.29)       0.44
u_drain        14     (239.14, 13.10)     (238.87, 13.29)     0.46
u_lane_write   14     (192.21, 28.48)     (192.12, 28.45)     0.13
u_load_port    14     (172.66, 10.12)     (172.34, 10.28)     0.48
u_loader       14     (175.53, 34.42)     (175.23, 34.56)     0.43
u_mac_arb      14     (218.62, 40.63)     (275.28, 40.67)     56.70
u_pool         14     (202.91, 20.66)     (275.27, 20.58)     72.44
u_status       14     (164.29, 24.43)     (163.57, 24.18)     0.98
u_weight_port  14     (177.85, 30.38)     (177.59, 30.28)     0.35
u_request      14     (260.79, 38.74)     (275.28, 38.51)     14.71
u_response     21     (139.89, 38.48)     (124.16, 38.30)     15.90
============== ====== =================== =================== =========

The arbiter's, the pool's and the request path's groups stand just east of the band under
the multiply array (x 125 to 275 um), the response path's just west of it.

Chains (scan stage, and the scan check of the final netlist in ``make checks-r12``):

======= ============================ ============================
Chain   Release 1.1                  Release 1.2
======= ============================ ============================
10      3,234 flops, true at port    3,256 flops, true at port
11      67 flops, inverted at port   71 flops, inverted at port
others  as release 1.1               as release 1.1
======= ============================ ============================

Clock insertion and skew, late rising arrival at the top's registers' clock pins, through
the partitions' views (ps, release 1.1 / release 1.2, functional mode):

======== ====== =============== =============== =============== =============
Clock    Corner Sinks           Mean            Max             Skew
======== ====== =============== =============== =============== =============
clk      SS     3,236 / 3,258   294.9 / 297.2   303.7 / 306.3   13.9 / 14.3
clk      FF     3,236 / 3,258   182.6 / 184.3   193.7 / 195.6   15.2 / 15.6
axi_clk  SS     69 / 73         66.8 / 67.7     67.4 / 70.3     1.8 / 3.2
axi_clk  FF     69 / 73         41.3 / 41.8     42.0 / 43.8     1.9 / 2.8
======== ====== =============== =============== =============== =============

These arrivals carry the late derate; sign-off's own mean arrival at SS is 276 ps for
release 1.1 and 278 ps for release 1.2. The partitions' clock pins moved by 0.5 to 7 ps
(``runs/eco-1.2/tables.txt``). In the shift mode 288 registers behind the top's clock
gates have no edge and are counted apart.

Each of the 15 touched leaves, at FF: the worst slew and the worst hold slack over every
sink's inputs, release 1.1 / release 1.2 (ps). Both modes give the same hold figures.

======================== ========== ============= =============
Leaf                     Sinks      Slew          Hold
======================== ========== ============= =============
clknet_leaf_5_axi_clk    11 / 13    8.8 / 13.8    15.0 / 15.0
clknet_leaf_19_clk       26 / 27    19.6 / 22.4   11.3 / 9.9
clknet_leaf_4_axi_clk    14 / 16    9.5 / 9.9     9.1 / 9.0
clknet_leaf_101_clk      25 / 27    18.8 / 20.0   12.0 / 11.2
clknet_leaf_79_clk       22 / 24    19.3 / 21.3   11.6 / 10.7
clknet_leaf_53_clk       26 / 27    18.9 / 19.6   10.3 / 9.9
clknet_leaf_55_clk       26 / 27    19.0 / 19.9   15.4 / 12.6
clknet_leaf_45_clk       23 / 26    19.0 / 20.7   11.0 / 10.3
clknet_leaf_44_clk       23 / 24    19.1 / 19.9   10.4 / 10.4
clknet_leaf_108_clk      23 / 27    18.9 / 21.4   11.4 / 10.0
clknet_leaf_102_clk      22 / 24    19.0 / 20.8   13.0 / 12.3
clknet_leaf_26_clk       23 / 24    19.4 / 20.0   13.9 / 13.9
clknet_leaf_24_clk       24 / 25    18.7 / 19.2   11.2 / 10.9
clknet_leaf_10_clk       25 / 27    20.3 / 21.6   8.8 / 8.6
clknet_leaf_8_clk        24 / 25    19.0 / 19.8   9.1 / 8.3
======================== ========== ============= =============

Changed path classes, worst slack through the partitions' views, release 1.1 / release
1.2 (ps, functional mode; the shift mode gives the same hold figures and setup at 10 ns).
"none" means an end of the class is not in release 1.1; "no path" that no timed path
joins its ends there.

==================== ================ ================ ================
Class                Setup, SS        Hold, FF         Hold, SS
==================== ================ ================ ================
parity_to_loader     no path / 187.9  no path / 140.7  no path / 287.8
enable_to_loader     211.1 / 335.9    69.7 / 14.1      201.0 / 70.2
stop_to_loader       none / 354.5     none / 26.6      none / 101.4
clear_to_sticky      426.4 / 487.7    57.3 / 1.0       195.9 / 52.6
clear_to_seen        none / 458.1     none / 47.6      none / 167.7
seen_to_sticky       none / 321.8     none / 120.8     none / 245.4
events_to_sticky     94.0 / 78.0      57.3 / 1.0       195.9 / 52.6
tiles3_to_read       233.4 / 164.8    276.3 / 288.2    492.8 / 516.3
stop_to_read         none / 1368.8    none / 127.6     none / 279.2
address_to_read0     388.4 / 146.2    65.8 / 97.2      141.6 / 210.7
wdata3_to_register   none / 692.0     none / 32.7      none / 86.4
register_to_stop     none / 1470.2    none / 83.5      none / 182.7
links_into_new       none / 1626.9    none / 13.4      none / 37.8
links_out_of_new     none / 1575.5    none / 13.4      none / 37.8
==================== ================ ================ ================

The change's tightest path is the clear into the sticky bits at FF: from 57.3 ps to 1.0
ps, since the clear now passes the mended logic and its hold buffers stop exactly where
sign-off's hold met. Flat timing of the whole hierarchy (``check-flat`` with the
changed top, release 1.1's lane and the array) gives the same: setup +17.3 ps at SS and
hold +1.0 ps at FF, both modes passing.

.. image:: img/sce_top_1.2_cells.png
   :width: 100%

The whole changed top (``make r12-top-image``, from the routed DEF of the change): the
change's 193 cells in red, the spare groups' 161 in blue, release 1.1's cells in grey and
the partitions as outlines.

Project checks on release 1.2
-----------------------------

The checks of ``make checks-r12``, each run by its own target in the build of runs
``r12-record-1`` and ``r12-record-2`` (the release run runs them as one target)::

    PASS scan_shift sce_top chain 10: 3256 flops, 3256 inversions, out after 3256 cycles true
    PASS scan_shift sce_top chain 11: 71 flops, 71 inversions, out after 71 cycles inverted
    PASS scan_shift sce_top: 12 of 12 chains shift, 29080 flops
    PASS scan_cover sce_top: 3331 flops, 3327 on chains, 4 excluded (reset synchronizer stages 4)
    PASS reset: 1120 output samples known, from 6 axi_clk cycles into reset to 64 after release
    PASS sce_top slvt: 4.7% (779 of 16707 cells), at most 35%
    PASS ir VDD: 2.04% (top 1.33 + sce_lane_eco 0.71), at most 2.5%
    PASS ir VSS: 2.00% (top 1.38 + sce_mac 0.61), at most 2.5%
    PASS flat SS func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 17.3 and 20.9 ps; ...)
    PASS flat FF func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 135.4 and 1.0 ps; ...)
    PASS views: sce_top.lef equals release 1.1's
    PASS chain_table r12: 12 of 12 chains as the scan check gives them
    PASS pin trace: release 1.2's pins equal release 1.1's but for ID bit 0, CTRL bit 3 and events at a clear
    PASS pin trace: release 1.2's pins equal release 2.2's in every cycle of 19 runs
    7 passed, 0 failed                          (bench-r12-review)
    3 of 3 clear runs fail on release 1.1 as expected

``bench-r12`` passed 19 of 19 runs, ``bench-r12-on-r11`` saw both clear runs fail on
release 1.1, ``bench-r12-chain`` passed on 1.2 and failed on 1.1, and the weight port's
proof, self-test and cover ended as they must. Flat timing read the array from a
``--only slack,power,ir`` run of ``sce_mac`` (run ``mac-ir``), made before the array's
whole sign-off, on the same layout; the IR sum read the whole run.

What is open
------------

- The hold margin of the clear into the sticky bits is +1.0 ps, set by counts of hold
  buffers tuned over runs ``r12-first`` to ``r12-sixth``, not by a repair stage on the
  routed database.
- The change adds 85 taps and 18 hold buffers beyond the plan's estimate of about 30
  gates.
- The comparison copied the two reset bypass gates (``u_core_reset`` and
  ``u_control_reset``) rather than matching them; the sticky bits' and ``clear_seen``'s
  reset comes through the copies. The four-state reset check passes on the changed RTL,
  and sign-off's equivalence on the layout, but no check reads the layout's reset paths
  four-state.
- The router moved 52 neighbours beside the new wires and cells; the target allowed a
  neighbour only for a new cell's pin access.
