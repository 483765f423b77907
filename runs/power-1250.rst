Power recovery of the grade
===========================

Release 2.0, the 1,250 MHz grade, takes 166.21 mW on the sign-off workload at the
typical corner, against 148.96 mW for release 1.1. Release 2.1 must bring the engine
to 149.0 mW or less at 800 ps with every other target held.

First read (run ``power-read-2.0``)
-----------------------------------

``make power-read POWER_READ_BUILD=<release 2.0 build>`` runs sign-off's power check
(``--only power``) on each level of a grade build, then ``scripts/power_read.py`` on
its report, its per-instance power and the workload's activity. The script charges
every named cell to its unit and every unnamed gate to the unit of the named cells in
its fan-out. We ran it on release 2.0's build, rebuilt from commit ``1e48e64``, whose
power equals the release run's (32.34, 27.86 and 8.98 mW).

Sign-off's split (mW):

============== ========= ========= =========
Figure         Lane      Array     Top
============== ========= ========= =========
total          32.34     27.86     8.98
macro          23.82     14.10     0
sequential     5.17      6.59      4.88
clock          2.40      2.04      2.45
combinational  0.96      5.13      1.65
internal       19.69     15.30     6.03
switching      2.30      5.57      2.91
leakage        0.55      0.31      0.04
============== ========= ========= =========

The macro group holds the fixed figures (2.45 mW for each of the lane's four macros,
3.34 mW for each weight bank) and what the macros' Liberty views state. Those views
charge the clock pin 1.345 pJ on each edge, enabled or not, which is 3.36 mW per macro
at 800 ps and 60.5 mW over the engine's 18 macros. The plan had taken the macro group
as fixed, so it aimed the cut at 117.78 mW of logic, clock and wires; the read puts
that part at 56.9 mW. The lane's split by unit and kind (mW):

============== ====== ===== ===== ======= ===== ===== =====
Unit           SRAMs  Flops Gates Clock   Logic Hold  Total
                                  buffers
============== ====== ===== ===== ======= ===== ===== =====
SRAMs          14.02  0     0     0.08    0.01  0     14.10
clock tree     0      0     0     2.30    0     0     2.30
gather         0      1.83  0     0       0.07  0.01  1.91
probe engine   0      1.23  0.01  0       0.60  0     1.84
ports          0      1.16  0     0       0.16  0     1.31
writer         0      0.42  0     0       0.01  0     0.43
lane registers 0      0.18  0     0       0.09  0     0.27
sequencer      0      0.18  0     0       0.01  0     0.19
result         0      0.12  0     0       0     0     0.12
fence          0      0.05  0.01  0       0     0     0.07
============== ====== ===== ===== ======= ===== ===== =====

The array: SRAMs 7.47, rows 5.62, requantizer 2.10, clock tree 1.99, accumulators
1.91, input ports 1.21, weights 0.45, issue 0.38 mW. The top: crossbar 3.31, clock
tree 2.42, loader 0.97, load port 0.79, drain 0.64, pins and their buffers 0.55, pool
0.17, register file and status 0.09 mW. Leakage is 2.55 mW for the engine, 1.5% of the
total (1.7% of a lane), not below 1% as release 2.0's record said.

The macros' enables, from the workload's activity: lane key banks 46.0% and 27.1% of
cycles, feature banks 12.2% and 0.7%, weight banks 86.8% and 0.0%. Gating each
macro's clock by its enable saves 3.36 mW times its idle share: 10.56 mW a lane and
3.80 mW at the array, 46.0 mW for the engine.

Register banks clocked in cycles where they keep their value (the script lists every
bank; a bank changes in at least the largest of its bits' toggle rates):

================================== ====== ======= ============ =================
Bank                               Flops  mW      Share of     Cycles with a
                                                  level flops  change, at least
================================== ====== ======= ============ =================
lane hit buffer (``u_gather``)     1,120  1.62    31.4%        0.4%
lane drain port storage            182    0.29    5.6%         0.0%
lane probe context addresses       160    0.24    4.6%         1.4%
lane response port storage         146    0.22    4.3%         0.5%
lane writer beat data              95     0.15    2.8%         1.4%
array weight row assembly          256    0.40    6.1%         0.1%
array beat queue storage           219    0.35    5.2%         0.1%
top load FIFO storage              384    0.57    11.7%        1.0%
top drain results FIFO storage     182    0.28    5.6%         0.4%
top store spare and data           192    0.29    6.0%         1.0%
================================== ====== ======= ============ =================

The plan's first draft aimed at these banks. Gating all of them would save about 12 mW
for the engine, a quarter of what the macro gates save, at a cost in enable timing at
paths that hold 10 to 20 ps. The plan takes the macro gates and keeps the banks in
reserve.

Steps
-----

Each step's power is sign-off's power check (``--only power``) and its slack
sign-off's ``--only slack,electrical`` at SS and FF with extracted parasitics, on the
layouts of the grade's flow at four threads. Lanes and array were laid out first; the
top was laid out over their views.

============== ============================================== ============= ============= ============= ==========
Run            Change                                         Lane          Array         Top           Engine
============== ============================================== ============= ============= ============= ==========
power-read-2.0 release 2.0                                    32.34 mW,     27.86 mW,     8.98 mW,      166.21 mW
                                                              +21.6/+8.2    +18.1/+6.9    +9.2/+6.9
power-2.1-a    a gate in every SRAM wrapper, gate in place    21.80 mW,     23.71 mW,     9.09 mW,      119.98 mW
               of the leaf buffer, driving the macro          +22.5/+7.4    +29.7/+8.0    +7.4/-2.8
power-2.1-b    gate one level higher and a buffer after it;   21.72 mW,     23.68 mW,     +8.9/-1.4     
               SRAM wrappers out of the spare units; the      +23.7/+7.4    +26.8/+6.9
               top's spares
power-2.1-c    the lane's gates RVT in place of SLVT          21.71 mW,                                 
                                                              +22.9/+5.9
power-2.1-d    key banks back on the free clock; the top's    26.00 mW,     23.68 mW,     8.80 mW,      136.49 mW
               hold repaired again after detailed routing     +24.3/+5.9    +26.8/+6.9    +11.4/+8.9
============== ============================================== ============= ============= ============= ==========

Slack is setup at SS and hold at the worst corner, in ps.

- Run ``power-2.1-a`` failed hold at the top by 2.8 ps (``st_ready`` to
  ``u_drain.ready_seen``, FF) and its lane clocked the macros 41 ps late (225 ps
  against 184 ps at SS at ``u_k0``), which cut the key-bank read path to the parity
  check from +34.6 to +24.3 ps. Each gate drove its macro's 25 fF clock pin, with 69 ps
  of slew at the typical corner; sign-off's clock check passed on that lane all the
  same. The spare cell step took the four SRAM wrappers, which now held a named gate,
  for units and put eight more flops on the lane's chains.
- In run ``power-2.1-b`` the gate hangs one level above the leaf's feed and a buffer
  of the leaf's size follows it. The macros' clock came back to 177.5 ps and the read
  path to +44.1 ps. The enables kept 81 ps or more with SLVT gates, so run
  ``power-2.1-c`` tried the RVT gate (+44.4 and +51.5 ps in run ``power-2.1-d``), which
  the release keeps.
- The locked testbench failed on the RTL of runs ``a`` to ``c``: its parity run ends
  with "key banks hold 0 written words, expected 512". The bench's key-bank model
  audits its stored words on its own clock edges, after the lane has gone idle, and the
  gated key banks get no edge then. The key banks went back to the free clock (the
  wrapper's ``CLOCK_GATE`` parameter), which gives up 4.27 mW a lane. The bench then
  passed all 13 runs.
- The top over the first partitions, with spares and no later repair, failed hold at
  ``st_ready`` by 21 ps; with the later repair, setup at ``ld_valid`` failed by 0.7 ps
  from its hold buffers (trial layouts, not kept). Over the final partitions, with
  ``route_hold_repair.tcl`` (387 cells new or moved, 128 nets routed again), the top
  met setup by 11.4 ps and hold by 8.9 ps.

Before and after
----------------

Sign-off's split in mW, release 2.0 (run ``power-read-2.0``) against release 2.1
(run ``power-2.1-d``):

=============== =============== =============== =============== =============== =============== ===============
Figure          Lane 2.0        Lane 2.1        Array 2.0       Array 2.1       Top 2.0         Top 2.1
=============== =============== =============== =============== =============== =============== ===============
total           32.34           26.00           27.86           23.68           8.98            8.80
macro           23.82           17.52           14.10           9.98            0               0
sequential      5.17            5.18            6.59            6.64            4.88            4.96
clock           2.40            2.32            2.04            2.08            2.45            2.26
combinational   0.96            0.99            5.13            4.99            1.65            1.59
leakage         0.55            0.55            0.31            0.31            0.04            0.03
=============== =============== =============== =============== =============== =============== ===============

The engine goes from 166.21 to 136.49 mW, 12.51 mW inside the 149.0 mW limit. All of
the saving is the gated macros' clock pins (6.30 mW a lane, 4.12 mW at the array);
flops, logic and leakage are within 0.1 mW of release 2.0 at each level.

============ ============================ ============================
Level        Clock tree, release 2.0      Clock tree, release 2.1
============ ============================ ============================
``sce_lane`` 239 buffers, 6 levels        213 buffers, 7 levels
``sce_mac``  221 buffers, 6 levels        261 buffers, 6 levels
``sce_top``  169 buffers, 10 levels       104 buffers, 9 levels
============ ============================ ============================

Buffers are those the tree builder made, levels its deepest. The two macro buffers of
the array and the lane's four (two behind gates) come on top. The top's registers'
mean arrival is 264.7 ps at SS behind two delay stages (279.0 ps behind one in
release 2.0), and only the array needed a trim buffer.

============ ============================== ==============================
Level        Cells, SLVT, release 2.0       Cells, SLVT, release 2.1
============ ============================== ==============================
``sce_lane`` 21,379 cells, 4.1% SLVT        21,732 cells, 4.2% SLVT
``sce_mac``  22,431 cells, 13.5% SLVT       22,519 cells, 13.0% SLVT
``sce_top``  16,709 cells, 15.1% SLVT       16,709 cells, 7.6% SLVT
============ ============================== ==============================

The counts are those of the layout-target check in each release run. The top's SLVT
share halved, which the next section takes up. No sizing or Vt lever was applied
beyond the flow's own repair, since the macro gates met the target with 12.5 mW to
spare.

SLVT share of the top (run ``slvt-read``)
-----------------------------------------

The SLVT shares above count cells. The layout-target check takes the placed kit cells
less taps, fillers and decaps, and counts those whose master ends in ``_SL``.
Sign-off's report gives no Vt figure. Weighted by each master's LEF area over the same
cells, whose sum is sign-off's ``cell_area_um2`` in both releases, the top's share
goes from 10.3% to 5.2%.

We read the two final tops once. One is release 2.0's grade rebuilt from ``1e48e64``,
whose top gives the release run's 2,519 SLVT cells of 16,709, chains of 3,234 and 67
flops and +9.2/+6.9 ps. The other is the top of run ``release-2.1``. Each cell was
sorted by its master, by the name that the flow gave it and by the worst setup path
through its outputs. OpenSTA found that path at SS in the functional mode, on the
netlist and SS parasitics that sign-off extracted from each top, with the partitions'
slow views (worst slack +9.4 and +11.5 ps in this read, +9.2 and +11.4 ps at
sign-off).

============================================ ====== ====== ======
Top                                          2.0    2.1    Change
============================================ ====== ====== ======
LVT cells                                    4,576  5,423  +847
RVT cells                                    9,614  10,022 +408
SLVT cells                                   2,519  1,264  -1,255
SLVT share of cells                          15.1%  7.6%
SLVT share of cell area                      10.3%  5.2%
*SLVT cells by name*
synthesized cells                            1,253  537    -716
repair buffers (``rebuffer*``)               936    403    -533
clock tree buffers                           173    107    -66
port buffers                                 60     15     -45
slew buffers (``load_slew*``)                58     49     -9
hold buffers                                 1      0      -1
rebuilt logic (``remap*``)                   38     153    +115
*SLVT cells by worst setup path*
lane 0 ``rsp_out_valid`` into the crossbar   668    91     -577
other paths out of the lanes and array       679    503    -176
paths into the lanes and array               628    303    -325
clock tree and the store gate                174    108    -66
to ``st_data``, ``st_valid``, ``ld_ready``   97     43     -54
from ``ld_data``, ``ld_valid``, ``st_ready`` 18     19     +1
other register paths and ports               255    197    -58
============================================ ====== ====== ======

Both tops hold 16,709 cells, so the whole change is in the SLVT count. The equal
totals are a coincidence. Release 2.1's top had 16,395 cells after global routing,
and its hold repair after detailed routing added 314 RVT buffers. The synthesized
netlists are equal byte for byte, and the constraints and the flow's repair commands
are the same, so the difference comes from the layout's repair steps.

- The change is mostly in the synthesized logic and the repair's buffers. Of the
  10,851 synthesized cells that both tops hold, 832 left SLVT (605 to LVT, 227 to RVT)
  and 230 joined it. A further 125 SLVT gates of release 2.0 are not in release 2.1's
  netlist, whose repair rebuilt 236 cones of logic against 27. By type, AO and OA
  gates went from 926 to 340 SLVT cells, inverters from 959 to 484 and buffers from
  504 to 291. Hold buffers are RVT in both tops and release 2.1's spares are LVT. The
  clock tree's buffers are SLVT by the flow's setting, so they change only with the
  tree's size.
- 1,078 of the 1,255 cells are on paths into or out of the lanes and array, and 788
  of those start or end in the crossbar. The largest group is lane 0's
  ``rsp_out_valid`` into ``u_xbar.u_response.out_data``, through its select buffers
  and the AO332, AO222 and AO21 gates of the response multiplexer. The worst of these
  paths (to bit 71) is SLVT from the lane pin to the register in release 2.0 and
  meets by 100.1 ps. In release 2.1 the worst (to bit 140) ends in an LVT select
  buffer and LVT multiplexer gates and meets by 105.1 ps. The scratchpad port's paths
  account for 53 of the cells.
- Most SLVT cells sit on paths with room in the final layouts. Of those on a data
  path, 2,098 of 2,345 in release 2.0 and 906 of 1,156 in release 2.1 have 100 ps or
  more of setup slack at SS.
- Counted after each stage, both tops hold 445 SLVT cells after synthesis, then 116
  and 63 after the floorplan's repair, 411 and 493 after placement, 1,344 and 764
  after the clock tree and its repair, and 2,519 and 1,267 after the repair at global
  routing. Release 2.1's hold repair after detailed routing took three cells off
  SLVT. The repair at global routing started from -73.8 ps at ``u_lane3/wr_data[10]``
  (21 ends) in release 2.0 and inserted 909 buffers, and from -17.2 ps at
  ``u_lane0/wr_data[57]`` (15 ends) in release 2.1 and inserted 16.

So the share halved because release 2.0's repair, after the clock tree and at global
routing, put about 1,100 more cells in SLVT on the paths between the lanes and the
top's units, most of them in the crossbar. Release 2.1's repair met the same paths
with far fewer SLVT cells. In this read the worst path out of the lanes and array
meets by +91.6 ps in release 2.1 against +77.0 ps, and the worst path into them by
+47.7 ps against +66.8 ps. The top's leakage in the table above went from 0.04 to
0.03 mW.

We did not find which input made the two repairs diverge. The partitions' new views,
the top's spares and the ``st_ready`` net kept whole all change what placement and
repair see, and the clock tree came out smaller. No layout was rerun with one of them
alone. The read covers setup at SS in the functional mode only, not hold, FF or the
shift mode, and the lanes and the array were not read. The counts were made by hand
from the DEFs and netlists of each stage, not by a make target.

Pictures
--------

.. image:: img/sce_top_2.1_route.png
   :width: 600

The grade's routed top in release 2.1 (run ``power-2.1-d``).

.. image:: img/sce_lane_2.1_route.png
   :width: 200

The grade's routed lane in release 2.1 (run ``power-2.1-d``), with the feature banks'
gates and buffers beside their clock pins.
