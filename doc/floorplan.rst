Bojnurd-SCE floorplan
=====================

Bojnurd-SCE is laid out in three levels. The top, ``sce_top``, is a 415.152 x
222.21 um die with the five partitions in one row along its north side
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

The row of partitions sets the width, the search lane, the taller
partition, sets the height, and the strip under them is sized by the buses
that run along it:

=========================== ======================================= ============
Item                        Derivation                              Size (um)
=========================== ======================================= ============
partitions                  4 x 70.848 + 78.192                     361.584
channels                    4 x 10.8                                43.2
west and east margins       2 x 5.184                               10.368
die width                                                           415.152
strip                       1.08 margin + 53.46 (198 rows)          54.54
search lane                                                         166.59
north margin                the top's core margin                   1.08
die height                  823 rows of 0.27 um                     222.21
=========================== ======================================= ============

The aspect ratio is 1.87 with the long side south, and the channels are
10.8 um, under the plan's 12 um. The partitions' south edges are aligned at
y = 54.54 um, so all partition pins lie on one line and the strip is one
height from end to end. The multiply array is 11.34 um lower than the lanes
at its north end, which costs nothing.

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
spread the wires along the strip until it overflows. We measured this on the
first top, a 415.152 x 205.2 um die around partitions of the plan's sizes
with the same 51.84 um strip:

========= ======== ======== =====================
Density   WNS (ps) TNS (ps) Global-route overflow
========= ======== ======== =====================
0.60      -52.1    -308.4   18
0.45      -26.9    -93.8    17
0.35      -6.6     -6.6     394
========= ======== ======== =====================

The failing endpoints at 0.45 were the partitions' scan ports, which run
from the west edge to lanes 2 and 3, and the crossbar's request wires into
``u_lane0``. The scan ports now have 90% of the period inside the top in the
functional mode, where the tester leaves them static, and they pass.

Strip
^^^^^

The strip carries the horizontal wires on M2, M4 and M6. Its capacity across
a vertical cut is:

======= ========== =============== ==========================
Layer   Pitch (um) Tracks in strip Taken by the power grid
======= ========== =============== ==========================
M2      0.036      1,485           M2 rails, every 0.54 um
M4      0.048      1,113           none
M6      0.064      835             M6 straps, 2 per 10.8 um
======= ========== =============== ==========================

About 1,000 wires cross the cut beside the multiply array, from lanes 0 and 1
on one side and lanes 2 and 3 on the other, and M2 takes the short wires
between neighbouring cells. A global route of the placed top
(``make sce_top-congestion``) counts the routes that cross each cut inside
the strip:

================= ========= ========= ========= ====================
Cut               M2        M4        M6        M4 and M6 use
================= ========= ========= ========= ====================
middle of LANE1   281       363       244       31%
west of MAC       408       408       298       36%
east of MAC       399       448       270       37%
middle of LANE2   331       316       218       27%
================= ========= ========= ========= ====================

The strip was 51.84 um high at first. With the routed partitions' abstracts
the flow's global route then ended 410 gcell edges over the router's
adjusted capacity (421 tracks, all within the real capacity), most of them
on M4 and M6 in the upper half of the strip between x = 125 and 275 um.
Five more rows of strip took that to 227 edges (229 tracks) on the same
netlist, and the die to 222.21 um. The tightest spot is at the pins of the
multiply array's west edge (102% of what detailed routing can fill, no gcell
over the real capacity), and detailed routing ends without violations.

Resets and ready gates
^^^^^^^^^^^^^^^^^^^^^^

The scratchpad outputs ``ld_ready`` and ``st_valid`` leave their ready
register through an AND gate with the synchronized core reset, and only
311 ps of the period are the top's. After global placement the core reset
synchronizer (both flops, the inverter behind them and the test bypass), the
two AND gates and the ports' own buffers are moved beside their pins at the
centre of the south edge, and ``core_rst_n`` is marked ``dont_touch``, so
that it keeps its three loads (the two AND gates and the first inverter of
the reset tree). The control reset synchronizer is moved beside
``axi_rst_n`` in the same way. Without this, placement left the two outputs
75 to 80 ps short at the placement stage.

The bypass of both synchronizers takes ``test_mode`` through one inverter
at the west edge. Case analysis holds that net in every mode, so repair
never sizes it, and its slew at the south bypass was 0.35 ns, over the
libraries' 0.32 ns. The south bypass has an inverter of its own beside it.

Top clock
^^^^^^^^^

A partition's registers see the clock at its ``clk`` pin's arrival plus its
own insertion, which its timing view states as a minimum and a maximum clock
tree path (143 and 169 ps for the lane, 159 and 187 ps for the multiply
array at the slow corner). We take both midway and hold the sum to the mean
arrival at the top's own registers of ``clk``.

The tree builder hangs the five partition pins on branches of their own and
does balance them by their views, but it left every partition 15 to 30 ps
late against the top's registers. The lanes' pins are 100 to 180 um from the
``clk`` pin and reach no sooner than about 110 ps (after routing 115 to
140 ps), so the top's registers are made to wait instead. After the tree is
built (``flow/scripts/top_cts_post.tcl``):

- Delay stages (``BUFx12f``) go in front of every branch that carries the
  top's registers and no partition, one at a time, until no partition is
  more than 8 ps late at either corner. Two stages were needed.
- A partition that is then more than 8 ps early gets a ``BUFx2`` in front of
  its pin.
- These cells are ``dont_touch``, and timing is repaired after them.

A trunk of our own for the partitions, a repeater every 60 or 80 um along
the top of the strip, was tried first and was slower: 137 to 159 ps to the
farthest lane's pin at placement, against the tree builder's 114 ps.
Clock wires are routed on M5 and above (``MIN_CLK_ROUTING_LAYER``), for
which the tree is estimated, and this took 14 ps off the global route's
insertion.

After routing, with the extracted parasitics of each corner, the partitions'
registers see the clock within 12 ps of the top's registers:

========== ============ ============ ============ ============
Partition  Pin, slow    Offset, slow Pin, fast    Offset, fast
           (ps)         (ps)         (ps)         (ps)
========== ============ ============ ============ ============
u_lane0    102.8        -3.6         69.8         +1.8
u_lane1    102.2        -4.3         69.2         +1.0
u_mac      102.2        +11.2        60.7         +3.7
u_lane2    115.1        +7.4         73.1         +3.9
u_lane3    95.1         -11.2        62.3         -5.7
========== ============ ============ ============ ============

The top's registers of ``clk`` are reached at 258.6 to 271.0 ps (mean
263.8 ps) at the slow corner, under the 320 ps limit, and the registers on
port paths lie within 5.6 ps of the mean at the slow corner and 6.1 ps at
the fast one. ``axi_clk`` has a tree of its own for its 69 registers. In the
tops of releases 1.3 and 2.3, 17 delay stages in front of that tree's root bring
its mean arrival to within 7 ps of ``clk``'s (budgets, Clock insertion).

Routing
^^^^^^^

Signals are routed on M2 to M7, and M8 and M9 carry only the supply mesh.
The stages of the top, with the stage reports' figures (setup at the slow
corner, hold at the fast one, on placement estimates up to the tree, the
global route after it, and extracted parasitics at the end):

=================================== ========== ========== ========== ==========
Figure                              Placed     Tree built Global     Routed
                                                          route
=================================== ========== ========== ========== ==========
cells, no fill or taps              14,762     15,477     16,020     16,020
of them buffers                     3,757      2,651      3,194      3,194
utilization (with the partitions)   67.9%      67.9%      68.0%      68.0%
setup WNS of ``clk`` (ps)           +14.5      +49.8      +20.6      +58.9
setup WNS of ``axi_clk`` (ps)       +175.7     +148.1     +133.3     +157.9
setup TNS (ps)                      0          0          0          0
hold WNS, both clocks (ps)          -7.7       +8.0       +8.1       +7.3
insertion of ``clk`` at slow (ps)   ideal      267 to 277 280 to 301 259 to 271
global-route overflow                                     352 edges
router violations                                                    0
=================================== ========== ========== ========== ==========

The global route's 352 gcell edges (362 tracks) are over the router's
adjusted capacity only, which holds back a quarter of each layer, and none is
over the real one. The partitions' GDS files are merged into the top's by
the flow's stream step.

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

The lane is 70.848 x 166.59 um. K0 and K1 hold the same parent entries, F0
the features and F1 the pooled results. They form a 2x2 block at the north
end, K0 and K1 on top:

====== ============================== =========== ======================
Macro  Lower left (um)                Orientation Pins face
====== ============================== =========== ======================
K0     (0.216, 124.032)               MY          east, into the channel
K1     (53.892, 124.032)              R0          west, into the channel
F0     (0.216, 81.552)                MY          east, into the channel
F1     (53.892, 81.552)               R0          west, into the channel
====== ============================== =========== ======================

A fakeram has all its pins on its own west edge, so the west column is
mirrored and all four pin edges face the central channel. The sizes follow:

- width: 2 x 16.72 (macros) + 36.98 (channel) + 2 x 0.216 (margins) = 70.848
  um, 164 x 0.432 um. The channel is the 37 um that the probe engine needs.
- height: 611 rows of 0.27 um in the core, for 52% utilization (see
  Utilization), and 1.08 + 0.54 um of margins: 166.59 um. The macros sit as
  high as the 0.048 um grid allows under the core's top edge, with a gap of
  0.48 um between the rows of banks, which leaves 80.47 um of rows at the
  south end. Abutting banks left no M4 spacing for the wires to the pins at
  the seam, and the router could not close there.

The fence registers, the request inputs, the sequencer, the gather, the
writer and the result unit share the south end with the ports.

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
4   ``clk``, ``rst_n``, scan, ``cfg_load``,          centre of the edge
    ``cfg_run``, ``cfg_drain``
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

The multiply array is 78.192 x 155.25 um. Its two weight banks are stacked
against the west edge from the north end, mirrored so that their pins face
the multipliers to the east:

========= =================== =========== =====================
Macro     Lower left (um)     Orientation Pins face
========= =================== =========== =====================
bank 0    (0.216, 107.904)    MY          east
bank 1    (0.216, 60.624)     MY          east
========= =================== =========== =====================

The banks stand 0.48 um apart, as in the lane.
The width is 33.25 (macros) + 44.51 (datapath beside them) + 2 x 0.216 um,
181 x 0.432 um. The height is 155.25 um, 569 rows in the core for 55%
utilization and the margins.
The pins are on the south edge on M5, from west to east: ``wr_*`` under the
weight banks, then clock, reset, scan and ``cfg_*``, then ``tap_*`` and
``out_*`` under the datapath.

Utilization
-----------

The partition outlines are set so that cells, taps and macros fill 52% of
the lane's core and 55% of the multiply array's, counted as sign-off counts
its utilisation. The width of each partition is fixed by its macros and the
channel beside them, so the core height follows from the areas placed on the
plan's outlines:

  core height = (macro area + cell and tap area) / (target x core width)

=============== ========== ============ ============== ========== =========== ====== ====================
Level           Core width Macros (um2) Cells and taps Placed on  Core height Core   Outline
                (um)                    placed (um2)   the plan's (um)        rows   (um)
                                                       outline
=============== ========== ============ ============== ========== =========== ====== ====================
``sce_lane``    70.416     2,809.0      3,229.7        59.7%      164.92      611    70.848 x 166.59
``sce_mac``     77.760     3,112.2      3,454.0        57.0%      153.53      569    78.192 x 155.25
=============== ========== ============ ============== ========== =========== ====== ====================

The core height is rounded up to whole rows of 0.27 um, and the die adds the
1.08 um south margin and the 0.54 um north margin. The plan's outlines
(145.26 and 149.85 um high) had been sized for 0.135 um2 a cell, where the
lane takes 0.17 um2 a cell after the scan swap.

On the new outlines the partitions place at 53.7% (lane, 19,770 cells with
the spare cells) and 55.7% (multiply array, 19,174 cells), within the
floorplan check's 5 points. The clock tree and hold repair add one to two
points by the end of routing (see Routing).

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
M8               mesh         1.6        6          whole die
M9               mesh, pins   1.6        6          whole die; flip-chip bumps
================ ============ ========== ========== =============================

Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of
0.114 um, since the default arrays break the cut spacing rules. Signals route
from M2 to M7.

The chip's bumps form a 50 um square grid on each rail, with the VSS bumps
halfway between the VDD bumps in both directions, so neighbours of opposite
rails are about 35 um apart (see *Bojnurd-SCE integration notes*). Each bump
is a 16 um pad, which lands on every M9 strap of its own net beneath it, and
each such strap is fed at three points 5.3 um apart. ``make sce_top-bumps``
writes these points as the ``[power]`` sources of the top's sign-off
configuration. The static drop is shared as 1.5% for the top and 1.0% for each
partition.

Mesh pitch
^^^^^^^^^^

The mesh is sized from the current that each level draws at the sign-off
workload (run ``signoff-frozen``, typical corner, 0.7 V):

=============== ========= ======== ============== ====================
Level           Power     Current  Area (um2)     Density (uA/um2)
=============== ========= ======== ============== ====================
lane, each      28.98 mW  41.4 mA  11,803         3.51
multiply array  24.73 mW  35.3 mA  12,139         2.91
top's own cells 7.9 mW    11.3 mA  22,400 (strip) 0.50
=============== ========= ======== ============== ====================

Over a lane, one bump of each rail serves a 50 x 50 um cell, so it carries
about 3.51 x 2,500 = 8.8 mA. M8 and M9 have 0.401 ohm per square at sign-off
and a width of at most 2 um by the deck (M8.W.5, M9.W.5), so the mesh is made
denser, not wider. With straps of width w at pitch p per rail, each layer
acts as a sheet of 0.401 p / w ohm per square in its own direction, and the
drop from a pad of radius r0 to the edge of its cell (radius R, about 28 um)
is roughly

    dV = I R_sheet / (2 pi) x (ln(R / r0) - 1/2)

With the first mesh (M8 at 20 um and M9 at 25 um, R_sheet about 5.6 ohm) this
gives 9.7 mV of the 15.8 mV that sign-off measured at the lanes (2.26% on VDD
and 2.29% on VSS in run ``signoff-frozen``, against the top's 1.5%), and the
M7 runs of 20 um between M8 straps add about 1.4 mV. The top's own budget is
10.5 mV, and about 4 mV of it goes to the M7 straps, the M6-M7 vias and the
strip's local rails, so the mesh may take about 3 mV. That calls for an
R_sheet of at most 1.7 ohm, or p / w of at most 4.3. With w = 1.6 um this is a
pitch of 6.9 um or less for each VDD and VSS pair, and we use 6 um on both M8
and M9 (R_sheet 1.5 ohm, about 2.6 mV). The bump map is unchanged.

The drop analysis of the new grid (``signoff run --only ir`` on the routed top,
with the lanes' and the array's powers from their own runs) reads 1.30% on VDD
and 1.35% on VSS. The worst point is now the clock's root buffer in the strip,
and the lanes' centres read 1.03% (VDD) and 1.05% (VSS), against 2.26% and
2.29% before. The M5 and M6 straps of the strip stay at 10.8 um, since the
strip's own drop is within the share.

Scan
----

Every flop is swapped for its scan twin after the floorplan (``DFFHQNx<n>``
to ``SDFHx<n>``), with SE on ``scan_en``. The reset synchronizer stages of the
top (``u_core_reset`` and ``u_control_reset``) keep their plain flops and stay
off the chains. After global placement the chains are stitched by location:

============== ===== =========== ===================================== ===============
Level          Chain Clock       Ports                                 Flops placed
============== ===== =========== ===================================== ===============
``sce_lane``   0, 1  ``clk``     ``scan_in[k]`` to ``scan_out[k]``      2,578 and 2,577
``sce_mac``    0, 1  ``clk``     ``scan_in[k]`` to ``scan_out[k]``      2,555 and 2,554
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
Each ``scan_out[k]`` leaves through a buffer of its own beside the chain's
last flop, like every other port.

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

The SRAMs' clock pins are taken off the clock net before the tree is built,
so that the macros are clocked with the registers and not on a tree of their
own. Afterwards each macro gets a buffer of its own, of the leaf size, on the
net that feeds the leaf of its nearest register. Hung on the leaf itself,
its 25 fF clock pin slowed the leaf's edges past sign-off's 60 ps, and only
registers that no clock gate controls qualify, since a gated leaf once gated
a bank's clock. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``).

The tree is built from SLVT buffers (``BUFx6f`` to ``BUFx16f``) with skew
held to 25 ps. Built from the flops' LVT, the tree reached 260 to 290 ps of
insertion at the slow corner, over the partitions' limit of 200 ps. Routed,
the SLVT tree gives 152 to 170 ps in the lane and 169 to 186 ps in the
multiply array.

After the tree the level's SDC is read again with ``clock_tree_built`` set,
so that port budgets count from the mean clock arrival, and setup and hold
are repaired at both corners, with 8 ps of hold margin. The flow's copy of
the SDC leaves ``scan_en`` free and its setup paths untimed, so that hold is
repaired on the scan paths as well. The shift mode's setup is met by its
10 ns period.

Spare cells
-----------

The lane carries spare cells for the parity change. They are added after
global placement, named ``spare_*``, and legalized with the rest:

============ ===================== ========== ========= ==============================
Group        Place                 XOR2x1     DFFHQNx1  Use
============ ===================== ========== ========= ==============================
``probe``    between K0 and K1     128        4         two 64-input check trees
``writer``   centre of the writer  64         4         the 63-input parity generator
============ ===================== ========== ========= ==============================

Every input is tied low through a tie cell of its group, one for each 16
inputs. The gates and the tie cells are ``dont_touch``, so that repair keeps
them. The flops hang on the clock and are left free, because the tree
builder stops on a ``dont_touch`` sink, so repair may change their Vt. They
are plain flops off the scan chains, and ``SCAN_EXCLUDE`` names their two
groups (``spare_probe_*``, ``spare_writer_*``) for the floorplan check. The
pattern must not reach ``spare_flag``, the register behind ``stat_spare``,
which stays on a chain.

Routing
-------

The partitions route signals on M2 to M6, their top layer, so that the top's
M7 straps and wires pass over them. The global router takes a quarter off
every layer's capacity (the platform's setting), and after it setup and hold
are repaired again on the routes. Detailed routing follows only once the
global route ends without overflow and with setup met. Filler and decap
cells then fill every row. The ASAP7 platform has no metal fill rules, so no
metal fill is added.

The final stage extracts the parasitics, reads them for the slow and the
fast corner (``read_spef -corner``), and writes the DEF, the netlist and the
GDS that sign-off reads. The partition abstracts are written from this
routed layout.

The routed partitions, with the stage reports' figures:

============================================== =================== ===================
Figure                                         ``sce_lane``        ``sce_mac``
============================================== =================== ===================
die (um)                                       70.848 x 166.59     78.192 x 155.25
cells (of them buffers), no fill or taps       21,171 (2,744)      21,670 (3,386)
cell area (um2)                                3,523.4             3,721.0
utilization: placed, routed                    53.7%, 54.9%        55.7%, 57.6%
global-route overflow (first routes, final)    349, 0 tracks       33,818, 0 tracks
router violations                              0                   0
setup WNS at the slow corner (ps)              +15.9               +27.5
hold WNS at the fast corner (ps)               +7.6                +7.6
insertion at the slow corner (ps)              152 to 170          169 to 186
port registers' skew at the slow corner (ps)   11.1                15.4
port registers' farthest from the mean (ps)    5.7                 10.0
============================================== =================== ===================

Sign-off reads the same layouts at +22.8 ps of setup and +8.4 ps of hold
(lane) and +34.8 ps and +8.1 ps (multiply array), with the port registers
within 6.8 and 9.3 ps of the mean clock arrival, clock edges of at most
32 ps at the typical corner, and 0.71% and 0.64% of static drop against the
partitions' 1.0%.

The multiply array's first global route overflows by far at the weight
banks' pin edges, where the 256-bit read and write buses of both banks
meet the datapath. The router's later rounds clear it, and detailed
routing ends clean. Both partitions route in a few minutes each.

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

ECO plan
--------

The parity change (plan, Late change: key-bank parity) is taken on the frozen lane's
routed database, and the top's layout stays as it is. The patched RTL is synthesized
again, and the router's netlist update gives every register, macro pin and port the
function of the new netlist while it keeps all logic whose nets it proves equal, so
only the change itself is added. Scan flops, chains and register names stay as they
are, and ``spare_flag`` stays the same scan cell in the same place with a new D input.
New cells are legalized with every other cell locked, the touched nets are routed
again incrementally, and setup and hold are repaired at the slow and the fast corner.

What changes:

- Writer: bit 63 of the key write register takes the parity of the entry's fields,
  a tree of 37 inputs (the other bits are constant 0).
- Probe engine: each bank's 64-bit read feeds a 64-input check tree. Failures latch
  in ``issue_failed`` and ``compare_failed`` and turn a finished search into a miss,
  which reaches the context hit flags, the response issue and the F0 read enable.
- Gather: two ``center_paired`` registers and the zero pair for a center whose
  searches all failed.
- Status: ``spare_flag`` takes ``parity_error``.

Spares used:

- 160 of the 192 spare XOR2 gates: the two check trees took 124 of the probe group's
  128, and the writer's tree 32 of the writer group's 64 and 4 of the probe group's.
  Each tree keeps one of its own synthesized cells at its output.
- The four spare flops of the probe group hold ``compare_failed`` and
  ``issue_failed`` of both banks. The two ``center_paired`` flops are new cells on
  the clock tree's nearest leaf, since no spare flop stands by the gather.
- The 17 tie cells of the used spares are removed, and 7 gates that the change leaves
  unread are swept.

The ECO's own targets, judged by sign-off's ``[frozen]`` figures:

======================= ============== ========================================
Figure                  Target         Reason
======================= ============== ========================================
cells added             at most 100    about 90 gates beyond the spares
cells of the start      at most 2      repair may widen a buffer in its row
moved
nets routed again       at most 1,000  about 5% of the lane's 21,800 nets
======================= ============== ========================================

Outline, pins, pin order and ports are unchanged. The parity step kept the chains as
frozen, so its six new registers (the four spare flops and the two ``center_paired``
flops) were on no scan chain in release 1.0.

ECO scan step
-------------

A second step on the parity step's final database puts the six on the lane's chains,
and the parity step's results stay as released. The step finds them by query: every
flop in use with no scan input, that is, whose D is driven by logic and not by a tie
cell. Each becomes ``SDFHx1`` of its own Vt (the scan twin of ``DFFHQNx1``, as the
flow's scan swap maps it) in its own place, with SE on the ``scan_en`` branch of the
flop that follows it in the chain. It goes into the chain link with the least detour
from its place, and the chains' first and last flops stay as stitched:

============================= ===== ======== ============================================
Register                      Chain Position Between
============================= ===== ======== ============================================
``spare_probe_flop_0``        1     589      ``u_probe.context_address[4][5]`` and
                                             ``u_probe.read_data[1][50]`` (20.5 um more)
``spare_probe_flop_1`` to     1     590 to   the spare before it and
``spare_probe_flop_3``              592      ``u_probe.read_data[1][50]``
``u_gather.center_paired[0]`` 1     1087     ``u_gather.u_hits.g_ring.store[8][18]`` and
                                             ``store[2][18]`` (1.9 um more)
``u_gather.center_paired[1]`` 1     1088     ``center_paired[0]`` and ``store[2][18]``
============================= ===== ======== ============================================

The four spare flops stand side by side in one row, so they follow each other in the
chain. Chain 1 grows from 2,577 to 2,583 flops and chain 0 stays at 2,578. Six more
inverting stages leave chain 1's polarity as it was. The step adds no cell. The six
flops are rebuilt as scan flops in their places, legalized with every other cell
locked, and only the nets on their pins are routed again. Setup and
hold repair then had nothing to do (run *ECO scan step*).

The frozen lane's spare flops were plain flops because they are placed after global
placement, after the scan swap, and an unused spare on a chain would only lengthen it.
A later change should find its spare flops as scan flops already on the chains, with
a tied D, so that using one needs no swap and no stitch, and should have spare flops
near every unit that may gain registers (the gather had none).

The 1,250 MHz grade
-------------------

The grade keeps the 1,125 MHz floorplan: the same outlines, pin plans, macro places,
partition places in the die and power grids, with the differences below as settings in
``flow/LEVEL/config_1250.mk``. ``make check-pins-1250`` compares the grade's abstracts
and top DEF with release 1.1's and finds every pin on the same layer and shapes.

Clock root straps
^^^^^^^^^^^^^^^^^

The top's worst drop in release 1.1 was at the clock's root buffer (200.1, 52.4 um),
under the multiply array at the strip's north edge. ``top_root_pdn.tcl`` runs the
top's grid script and then adds straps halfway between the regular ones there, at the
regular widths: five M5 pairs from 179.6 to 222.8 um and two M6 pairs at 39.4 and
50.2 um. They take 5 of the 40 M5 and 2 of the 10 M6 strap places that the strip
would have at a 5.4 um pitch.

Scratchpad port
^^^^^^^^^^^^^^^

``top_port_place.tcl`` runs the top's placement hook, which puts the core reset
synchronizer, its test bypass and the reset gates of ``ld_ready`` and ``st_valid``
beside the south pins, and then moves beside their pins the ``ld_ready`` and
``st_valid`` registers and, for ``st_ready``, its one OR gate and the store clock gate.
The gate becomes ``ICGx4_ASAP7_75t_SL`` before legalization. Its clock pin leads the
store flops by about 100 ps, and with the RVT ``ICGx1`` (enable setup 63 ps at SS) the
enable missed by 16.7 ps; the SLVT ``ICGx4`` needs about 37 ps and drives the flops'
tree from one cell.

Spare cells
^^^^^^^^^^^

``grade_spares.tcl`` runs after global placement, before the scan stitcher. Every
unit gets one set of spare gates (XOR2, NAND2, NOR2, INV and AO22, all x1 LVT) and one
spare scan flop (``SDFHx1`` LVT) for every 200 of its named cells, at least two of
each, with inputs and D tied low through tie cells of their own. A unit of more than
1,000 named cells is split by place into groups. Each group stands at the unit cell
nearest the group's centre, and detailed placement legalizes it. Gates and ties are
dont_touch. The flops are not, since the tree builder stops on a dont_touch sink, and
they are stitched into the chains like every other flop. The counts are release 2.0's
(run ``grade-1250``); the centres below are release 2.1's (run ``power-2.1-d``), where
each SRAM wrapper, which holds a named clock gate, is kept out of the units.

============ ====================== ========= ======= ============================
Level        Group                  Gate sets Flops   Centre (um)
============ ====================== ========= ======= ============================
``sce_lane`` probe engine, south    5         5       30.5, 76.9
``sce_lane`` probe engine, north    5         5       35.7, 121.3
``sce_lane`` fence                  5         5       31.2, 52.4
``sce_lane`` gather, west           3         3       25.6, 17.2
``sce_lane`` gather, east           4         4       57.7, 18.6
``sce_lane`` result                 2         2       58.7, 48.4
``sce_lane`` sequencer              2         2       41.3, 31.6
``sce_lane`` writer                 2         2       20.0, 85.9
``sce_mac``  array, four groups     3 to 4    3 to 4  53.2, 30.6 to 59.9, 113.2
``sce_mac``  requantization, two    2 and 3   2 and 3 42.5, 20.1 and 43.3, 95.7
``sce_mac``  issue                  2         2       41.9, 16.9
``sce_mac``  weights                3         3       21.4, 58.4
``sce_top``  register file          2         2       4.8, 26.3
``sce_top``  status                 2         2       153.6, 26.4
``sce_top``  loader                 2         2       173.3, 30.7
``sce_top``  drain                  2         2       233.1, 11.4
``sce_top``  load port              2         2       169.9, 12.2
``sce_top``  weight port            2         2       179.5, 29.8
``sce_top``  lane writer            2         2       201.9, 31.2
``sce_top``  multiply arbiter       2         2       201.6, 43.6
``sce_top``  pool                   2         2       213.2, 21.2
``sce_top``  crossbar requests      2         2       140.3, 40.6
``sce_top``  crossbar responses     3         3       258.4, 34.8
============ ====================== ========= ======= ============================

The lane has 140 spare gates, 28 spare flops and 24 ties (1.1% of its synthesized
cells), the array 125 gates, 25 flops and 22 ties. The synthesized lane holds no
``u_port`` cells of its own and the array no ``u_input`` or ``u_accumulator``, so these
get no group; a unit is found by its named cells.

The top's groups (run ``power-2.1-d``) hold 115 gates, 23 flops and 23 ties, 1.4% of
its synthesized cells. The crossbar's request and response halves lie 120 um apart in
the strip, so each gets groups of its own. The two reset synchronizers get none, since
their stages stay off the chains and their cells move to the pins. The load pin
registers do not count for the load port, so that its group stands in its FIFO and its
flops stay off the pin registers' leaves of the tree. The register file's flops take
``axi_clk`` and join chain 11. On the top the spares are made first, and
``top_port_place.tcl`` then runs the top's placement hook, which stitches the chains.

The spare flops hang on existing leaves of the tree (11 leaves of ``clk`` with 49 to
60 sinks and one of ``axi_clk``), none of them a leaf of the load pin registers. The
port budgets count every register in the mean clock arrival, the spare flops too; in
a trial layout they moved it by less than 0.01 ps.

Scan chains
^^^^^^^^^^^

Every flop of the grade is on a chain but the two stages of each reset synchronizer
(``tests/scan/scan_exclusions_1250.txt``), the parity registers and the spare flops
included. Every stage inverts.

============ ===== ======= ================
Level        Chain Flops   Polarity
============ ===== ======= ================
``sce_lane`` 0     2,595   inverted
``sce_lane`` 1     2,594   true
``sce_mac``  0     2,567   inverted
``sce_mac``  1     2,567   inverted
``sce_top``  10    3,255   inverted
``sce_top``  11    69      inverted
============ ===== ======= ================
