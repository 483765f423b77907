Bojnurd-SCE floorplan
=====================

Bojnurd-SCE is laid out in three levels. The top, ``sce_top``, is a 415.152 x
205.2 um die with the five partitions in one row along its north side
(``u_lane0``, ``u_lane1``, ``u_mac``, ``u_lane2``, ``u_lane3``) and a strip
along its south side that holds the top's own logic and every horizontal
top-level wire. The search lane, ``sce_lane``, is placed four times, unmirrored,
from one abstract. The multiply array, ``sce_mac``, is placed once. Every
partition has all of its ports on its south edge, so that data comes up from
the scratchpad pins into the strip, goes sideways through the crossbar and the
arbiter, and leaves on the store channel.

The scripts in ``flow/`` build all of this by query: macros and partitions are
found by instance name, pins by port name, and sizes are read from the LEF
views. The settings of each level are in ``flow/<level>/config.mk``.

Grids
-----

All outlines and positions are chosen so that one partition's rows, tracks
and pins line up with the top's without snapping:

- x is a multiple of 0.432 um, the least common multiple of the site width
  (0.054 um) and the M5 pitch (0.048 um), so that partition pins on M5 land on
  the top's M5 tracks.
- SRAM lower edges are multiples of 0.048 um, so that their M4 pins lie on
  the M4 tracks.
- Core rows start 1.08 um (four rows) above the die's lower edge in the
  partitions, which keeps the core's M5 straps clear of the pins on the south
  edge.

Top
---

The row of partitions sets the width and the multiply array sets the height:

=========================== ======================================= ============
Item                        Derivation                              Size (um)
=========================== ======================================= ============
partitions                  4 x 70.848 + 78.192                     361.584
channels                    4 x 10.8                                43.2
west and east margins       2 x 5.184                               10.368
die width                                                           415.152
strip                       1.08 margin + 50.76                     51.84
multiply array                                                      149.85
north margin                                                        3.51
die height                                                          205.2
=========================== ======================================= ============

The aspect ratio is 2.02 with the long side south, and the channels are
10.8 um, under the plan's 12 um. The partitions' south edges are aligned at
y = 51.84 um, so all partition pins lie on one line and the strip is one
height (50.76 um of rows) from end to end. The lanes are 4.59 um lower than the
multiply array at their north end, which costs nothing.

The multiply array is in the middle because the crossbar, the arbiter and the
pool sit in the strip under it: every lane port is then within about 170 um
of them. The AXI register file sits at the west end of the strip beside its
pins, and the loader and drain at the centre beside the scratchpad pins.

After the power grid is built, the rows above the strip (in the channels and
the margins) are removed with their taps, so that the top's cells can only be
placed in the strip. The grid is built first because pdngen spans the rows'
extent.

The strip's cells are placed at a target density of 0.45. The stock 0.60
packs the crossbar and pool under the multiply array, and lower targets
spread the wires along the strip until it overflows:

========= ======== ======== =====================
Density   WNS (ps) TNS (ps) Global-route overflow
========= ======== ======== =====================
0.60      -52.1    -308.4   18
0.45      -26.9    -93.8    17
0.35      -6.6     -6.6     394
========= ======== ======== =====================

These figures come from one top netlist on the same partition abstracts,
those of a lane placed with the fence region below. The failing endpoints at
0.45 are the partitions' scan ports, which run from the west edge to lanes 2
and 3, and the crossbar's request wires into ``u_lane0``.

Strip
^^^^^

The strip carries the horizontal wires on M2, M4 and M6. Its capacity across
a vertical cut is:

======= ========== =============== ==========================
Layer   Pitch (um) Tracks in strip Taken by the power grid
======= ========== =============== ==========================
M2      0.036      1,410           M2 rails, every 0.54 um
M4      0.048      1,057           none
M6      0.064      793             M6 straps, 2 per 10.8 um
======= ========== =============== ==========================

About 1,000 wires cross the cut beside the multiply array, from lanes 0 and 1
on one side and lanes 2 and 3 on the other. On M4 and M6 alone they take 54%
of the 1,850 tracks, under the plan's 60%, and M2 takes the short wires
between neighbouring cells. A global route of the placed top
(``make sce_top-congestion``) counts the routes that cross each cut inside
the strip:

================= ========= ========= ========= ====================
Cut               M2        M4        M6        M4 and M6 use
================= ========= ========= ========= ====================
middle of LANE1   286       406       250       35%
west of MAC       394       387       279       36%
east of MAC       363       437       262       38%
middle of LANE2   330       307       215       28%
================= ========= ========= ========= ====================

The global route ends with 28 gcell edges one track over (0.0% of the die
over capacity), all in the strip, the tightest beside the multiply array's
east edge.

Top pins
^^^^^^^^

=============== ======= ===== ============================================
Interface       Edge    Layer Place
=============== ======= ===== ============================================
test            west    M4    y 2 to 48 um, first from the south
AXI clock/reset west    M4    after the test pins
AXI write       west    M4    ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
AXI read        west    M4    ``s_axi_ar*``, ``s_axi_r*``, ``irq``
load channel    south   M5    west of the centre
clock, reset    south   M5    ``clk`` and ``rst_n`` at the centre
store channel   south   M5    east of the centre
=============== ======= ===== ============================================

Each group keeps bus bits in ascending order along the edge, and spare tracks
are shared out between the groups. The south pins span 115.2 um about the
centre of the south edge.

Search lane
-----------

The lane is 70.848 x 145.26 um. K0 and K1 hold the same parent entries, F0
the features and F1 the pooled results. They form a 2x2 block at the north
end, K0 and K1 on top:

====== ============================== =========== ======================
Macro  Lower left (um)                Orientation Pins face
====== ============================== =========== ======================
K0     (0.216, 102.72)                MY          east, into the channel
K1     (53.892, 102.72)               R0          west, into the channel
F0     (0.216, 60.72)                 MY          east, into the channel
F1     (53.892, 60.72)                R0          west, into the channel
====== ============================== =========== ======================

A fakeram has all its pins on its own west edge, so the west column is
mirrored and all four pin edges face the central channel. The sizes follow:

- width: 2 x 16.72 (macros) + 36.98 (channel) + 2 x 0.216 (margins) = 70.848
  um, 164 x 0.432 um. The channel is the 37 um that the probe engine needs.
- height: 2 x 42 (macros) + 59.64 (south end) + 1.08 + 0.54 (margins) =
  145.26 um. The macros sit as high as the 0.048 um grid allows under the
  core's top edge.

The fence registers, the request inputs, the sequencer, the gather, the
writer and the result unit share the 59.64 um south end with the ports.

Lane pins
^^^^^^^^^

All 592 signal ports are on the south edge, on M5, on every second track or more.
From west to east:

=== ================================================ =======================
#   Ports                                            Beside
=== ================================================ =======================
1   ``wr_*``                                         writer
2   ``rsp_out_*``                                    response port (F0)
3   ``req_in_*``                                     fence compare
4   ``clk``, ``rst_n``, test, scan, ``cfg_lane_id``,  centre of the edge
    ``cfg_load``, ``cfg_run``, ``cfg_drain``
5   ``req_out_*``                                    sequencer
6   ``rsp_in_*``                                     gather
7   ``cfg_split_keys``                               sequencer
8   ``tap_*``                                        gather
9   ``drain_*``, ``stat_*``                          result unit (F1)
=== ================================================ =======================

Probe engine and fence
^^^^^^^^^^^^^^^^^^^^^^

The probe engine (``u_probe`` less its fence compare, its request register
and its response port) belongs in the channel between K0 and K1, and the
fence registers with their compare and the request register that they feed
(``u_probe.u_fence``, ``u_probe.request_*``) at the south end under the
``req_in_*`` pins. ``flow/scripts/lane_regions.tcl`` can hold either group
to its place (``LANE_REGIONS``): the fence to a box under the request pins,
sized for half density, and the engine to the K-bank channel. The placer
keeps every other cell out of such a region.

We placed the lane four ways, from the same netlist and SDC, and kept the
one without regions:

=============================== ======== ======== ============= ============ =============
Regions, bank rows              WNS (ps) TNS (ps) Probe grant   Probe cells  Fence cells
                                                  (ps)          between K0   at the south
                                                                and K1       end
=============================== ======== ======== ============= ============ =============
none, K on top (chosen)         +46.7    0        +156.8        809 / 1,468  688 / 975
fence, K on top                 +6.9     0        +135.9        436 / 1,468  975 / 975
fence and engine, K on top      -23.9    -38.3    +49.2         1,469        975 / 975
fence, K below F                +12.3    0        +140.5        1,127        975 / 975
=============================== ======== ======== ============= ============ =============

Timing-driven placement already puts the engine in the channel (1,465 of its
1,468 cells, 809 of them between the key banks) and most of the fence compare
under its pins, because the fence path is the lane's tightest: 311 ps of the
period are spent outside. Holding the fence box costs 40 ps, since the box
also keeps the sequencer and writer cells that talk to the fence out of the
best spot. Holding the engine between the key banks pushes it away from the
writer and the request register, which feed the same bank address muxes.
Putting the key banks in the south row brings the engine between them, but
stretches the path from the request register to the contexts. The two-cycle
probe loop keeps 157 ps at the grant and 549 ps on the read data.
Multiply array
--------------

The multiply array is 78.192 x 149.85 um. Its two weight banks are stacked
against the west edge from the north end, mirrored so that their pins face
the multipliers to the east:

========= =================== =========== =====================
Macro     Lower left (um)     Orientation Pins face
========= =================== =========== =====================
bank 0    (0.216, 102.48)     MY          east
bank 1    (0.216, 55.68)      MY          east
========= =================== =========== =====================

The width is 33.25 (macros) + 44.51 (datapath beside them) + 2 x 0.216 um,
181 x 0.432 um. The height is 149.85 um (555 rows and margins), the plan's 150.
The pins are on the south edge on M5, from west to east: ``wr_*`` under the
weight banks, then clock, reset, test, scan and ``cfg_*``, then ``tap_*`` and
``out_*`` under the datapath.

Utilization
-----------

The outlines are fixed at RTL freeze so that cells, taps and macros fill 52%
of the lane's core and 55% of the multiply array's. Until then they keep the
plan's sizes. At freeze the core height follows from the width:

  core height = (macro area + cell and tap area) / (target x core width)

=============== ========== ============ ============== ========== ============================
Level           Core (um2) Macros (um2) Cells and taps Placed     Outline at the target
                                        placed (um2)              (same width)
=============== ========== ============ ============== ========== ============================
``sce_lane``    10,114.6   2,809.0      3,229.7        59.7%      70.848 x 166.6 um (52%)
``sce_mac``     11,526.4   3,112.2      3,454.0        57.0%      78.192 x 155.3 um (55%)
=============== ========== ============ ============== ========== ============================

The lane holds 18,800 cells, near the plan's 18,000, but at 0.17 um2 a cell
after the scan swap, where the plan's outline allowed 0.135. Both partitions
place at their present density (46% and 42% of the rows), and their routing
has not been tried yet, so the plan's sizes stand until freeze. A lane of
166.6 um would make the top about 415 x 220 um (aspect 1.89). Lowering
``SEARCH_CONTEXTS`` is the other way to the planned lane size.

Power grid
----------

Partitions
^^^^^^^^^^

================ ============ ========== ========== =============================
Layer            Use          Width (um) Pitch (um) Note
================ ============ ========== ========== =============================
M1, M2           rails        0.018      0.54       follow the rows
M5               straps       0.12       5.4        also over the SRAMs
M6               straps, pins 0.288      5.4        the partition's supply pins
================ ============ ========== ========== =============================

The SRAMs' supply pins are M4 stripes across the whole macro. Their
obstructions stop at M4, so the core's M5 straps run over them and drop vias
onto the stripes. Signals route from M2 to M6.

Top
^^^

================ ============ ========== ========== =============================
Layer            Use          Width (um) Pitch (um) Note
================ ============ ========== ========== =============================
M1, M2           rails        0.018      0.54       strip only
M5, M6           straps       0.12/0.288 10.8       strip; half the partitions'
                                                    density, for the buses
M7               straps       0.544      10.8       whole die; land on the
                                                    partitions' M6 pins
M8               mesh         1.6        20         whole die
M9               mesh, pins   1.6        25         whole die; flip-chip bumps
================ ============ ========== ========== =============================

Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of
0.114 um, since the default arrays break the cut spacing rules. Signals route
from M2 to M7.

The bumps sit on the M9 straps, 50 um apart on each rail, VDD on the even
straps and VSS on the odd ones, so the two rails form a checkerboard with
about 35 um between neighbours. Each bump is a 16 um pad and feeds its strap
at three points, 5.3 um apart. ``make sce_top-bumps`` writes these points as
the ``[power]`` sources of the top's sign-off, in
``build/sce_top/reports/power_sources.toml``. The static drop is shared as
1.5% for the top and 1.0% for each partition. No drop analysis has been run
yet.

Scan
----

Every flop is swapped for its scan twin after the floorplan (``DFFHQNx<n>``
to ``SDFHx<n>``), with SE on ``scan_en``. The reset synchronizer stages of the
top (``u_core_reset`` and ``u_control_reset``) keep their plain flops and stay
off the chains. After global placement the chains are stitched by location:

============== ===== =========== ===================================== ===============
Level          Chain Clock       Ports                                 Flops placed
============== ===== =========== ===================================== ===============
``sce_lane``   0, 1  ``clk``     ``scan_in[k]`` to ``scan_out[k]``      2,449 and 2,448
``sce_mac``    0, 1  ``clk``     ``scan_in[k]`` to ``scan_out[k]``      2,584 and 2,584
``sce_top``    10    ``clk``     ``scan_in[10]`` to ``scan_out[10]``    3,239
``sce_top``    11    ``axi_clk`` ``scan_in[11]`` to ``scan_out[11]``    67
============== ===== =========== ===================================== ===============

A partition's chains 0 and 1 become the top's chains 0 to 9 through its
ports (lanes 0 and 1 take 0 to 3, the multiply array 4 and 5, lanes 2 and 3
6 to 9).

Chains of one clock split its flops by position along the scan ports' edge,
and each chain snakes through bands about 5 um wide, an even number of them,
so that it starts and ends near its ports. ASAP7's scan flops have only QN,
so every stage inverts: a chain of N flops inverts N times. The order is
written to ``build/<level>/reports/scan_chains.txt``. A chain never ends on a
flop whose output is already a port, nor on a synchronizer's first stage.

``scan_en`` reaches every scan flop and clock gate through a tree built right
after the stitch: each buffer drives at most 16 loads that lie together.
Buffers and inverter pairs that placement put on the net before are taken
out, since the functional mode holds ``scan_en`` at 0 and repair does not
size the net for shift.

Registers that synthesis keeps unread (the unread bits of the key read
registers and the ``stat_spare`` flop, for the parity change) are marked
``dont_touch`` through the floorplan's dead-logic sweep, which would remove
them, and join the chains like every other flop.

Clock
-----

The tree is built in a later stage. Its hooks are in place: the SRAMs' clock
pins are taken off the clock net before the tree is built and joined to the
leaf net of the nearest register afterwards, so that the macros are clocked
with the registers and not on a tree of their own. Clock wires are estimated
on M5 (``set_wire_rc -clock -layer M5``). After the tree the level's SDC is
read again with ``clock_tree_built`` set, so that port budgets count from the
mean clock arrival, and timing is repaired.

Checks
------

``make <level>-check`` runs ``scripts/check_floorplan.tcl`` on the placed
DEF and the flow's settings. It fails on any of:

- an unplaced instance, or a partition more than 5 points from its target
  utilization;
- a macro outside the die, overlapping another, or with a cell within 1 um;
- an SRAM whose pin edge faces away from the middle of the partition;
- a port off its edge, or the top's clock pin more than 10 um from the centre
  of the south edge;
- a top outside the aspect ratio 1.8 to 2.2, a channel over 12 um, or a cell
  above the strip;
- signal routing or a signal pin above M6 (partitions) or M7 (top), or
  supply pins on another layer than M6 (partitions) or M9 (top);
- a chain that does not run from ``scan_in[k]`` to ``scan_out[k]``, a chain
  with more than one clock, a scan flop on no chain, a plain flop outside the
  reset synchronizers, or a ``scan_en`` buffer driving more than 40 loads.

The check was seen to fail on a placed lane whose K0 had been turned from MY
to R0 in the DEF (``orientation:u_k0.u_macro``), and to pass on the same lane
as placed.
