Clock delivery of the two clock pins
====================================

Releases 1.2 and 2.2 timed ``clk`` and ``axi_clk`` in phase at their pins, counted the
AXI port's budget from ``axi_clk``'s own mean register arrival and the scratchpad port's
from ``clk``'s, and had an ``axi_clk`` tree that reached its registers about 200 ps
sooner than ``clk``'s. A chip could deliver the pins in phase, or each early by its own
insertion, but not both. We chose one delivery for releases 1.3 and 2.3: both pins early
by the mean arrival at the ``clk`` registers, in phase within 20 ps. The tops were laid
out anew (the synthesis script's change had changed every top's netlist), with delay
stages in front of the ``axi_clk`` tree's root that bring its registers to ``clk``'s
insertion.

The gap before the mend
-----------------------

Runs ``gap-1.2`` and ``gap-2.2``: ``scripts/delivery_timing.tcl`` on release 1.2's and
release 2.2's final tops, as rebuilt from commit ``93f6356`` at the start of this work,
with the parasitics of a sign-off ``--only slack`` run of each (``sce_top_eco2``,
``sce_top_1250_eco``) and the SDC of that commit, functional mode. Pins in phase: both
pins early by the ``clk`` registers' mean (278 ps at SS and 173 ps at FF for release 1.2,
260 and 169 ps for release 2.2). Own insertion: ``axi_clk`` early by its own mean (62 and
39 ps, 64 and 39 ps). Worst slack in ps:

=================== ========= ========= ========= ========= ========= ========= ========= =========
Group               1.2 phase 1.2 own   1.2 phase 1.2 own   2.2 phase 2.2 own   2.2 phase 2.2 own
                    SS        SS        FF        FF        SS        SS        FF        FF
=================== ========= ========= ========= ========= ========= ========= ========= =========
AXI inputs, setup   -64.1     151.9     384.2     518.2     -20.3     175.7     356.7     486.7
AXI inputs, hold    257.5     41.5      146.0     12.0      229.7     33.7      140.8     10.8
AXI outputs, hold   -107.2    108.8     -83.5     50.5      -85.9     110.1     -78.6     51.4
axi_clk to clk,     140.7     -75.3     532.5     398.5     123.6     -72.4     480.5     350.5
setup
axi_clk to clk,     52.6      268.6     1.0       135.0     151.4     347.4     31.4      161.4
hold
clk to axi_clk,     343.0     127.0     195.2     61.2      316.8     120.8     179.8     49.8
hold
=================== ========= ========= ========= ========= ========= ========= ========= =========

With the pins in phase the AXI outputs change 86 to 107 ps before the chip's capture
edge allows, and inputs lose 20 to 64 ps of setup at SS. With each pin early by its own
insertion every crossing moves by the 200 ps: the paths from ``axi_clk`` into the core
(ENABLE to the loader, the STATUS clear into the sticky bits) miss setup by 72 to 75 ps
at SS, since hold buffers that the old skew called for sit on them. (The release 2.2
own-insertion run at FF met every group; its crossing rows were not copied.)

The mend
--------

- The clock tree step (``flow/scripts/top_cts_post.tcl``) adds delay stages of
  ``BUFx12f_ASAP7_75t_SL`` in front of the ``axi_clk`` root, one at a time, until they
  make up the gap between the two means on the placement estimate, scaled by
  ``TOP_CONTROL_SCALE`` to what sign-off's extraction reads for that line.
- The top's SDCs carry the phase tolerance: 47 ps setup and 28 ps hold uncertainty on
  every path between the two clocks (20 ps on top of the clocks' own).
- Timing repair after the tree then sees balanced trees, so the paths from ``axi_clk``
  take no hold buffers for the old skew.
- ``make check-delivery-r13`` and ``check-delivery-r23`` time each top from its sign-off
  run under the stated delivery at SS, TT and FF in both modes, with the ports against
  the chip's edge. The gap runs above are the script's first failing input.

Layouts
-------

=========== ======================================== ======== ======== ========================
Run         What changed                             Setup    Hold     Result
=========== ======================================== ======== ======== ========================
r13-first   release 1.3's top, 17 stages (scale      +70.2    +7.4     slack, clocks,
            1.065)                                                     electrical pass
r23-first   release 2.3's top, 17 stages (scale      +10.5    -3.6     hold miss at FF:
            1.065), routed hold margin 8 ps                            ``st_ready`` to
                                                                       ``u_drain.ready_seen``
r23-second  routed hold margin 25 ps everywhere      -60.7    -        3,154 more buffers;
                                                     (flow)            101 setup ends fail
                                                                       in the flow's report,
                                                                       not signed off
r23-third   margin 8 ps, input paths 25 ps where     +10.5    +0.4     pass; hold left at
            their setup keeps 60 ps                                    ``u_drain.st_valid``
r23-fourth  input paths where setup keeps 40 ps      +10.5    +3.4     pass; ``axi_clk``
                                                                       22 ps late at SS
r23-fifth   grade's scale 0.955: 15 stages           +11.4    +2.5     pass
=========== ======================================== ======== ======== ========================

Setup at SS and hold at FF from sign-off ``--only slack,clocks,electrical`` runs (the
flow's final report for ``r23-second``). The scale 1.065 came from release 1.2's top,
where sign-off read the gap between the trees at 229.5 ps and the estimate at 215.5; on
the grade's first layout sign-off read 203 ps where the estimate read 212.4, so the
grade's configuration sets 0.955. Mean arrival at the registers, from sign-off's
extraction (ps):

======= ============= ============= ============= =============
Corner  1.3 ``clk``   1.3 ``axi``   2.3 ``clk``   2.3 ``axi``
======= ============= ============= ============= =============
SS      278.5         281.6         266.7         260.3
TT      213.1         218.2         201.9         201.3
FF      179.3         186.2         168.0         171.2
======= ============= ============= ============= =============

The stated insertions are the ``clk`` means rounded: 279, 213 and 179 ps for release
1.3, 267, 202 and 168 ps for release 2.3. Under them both tops pass the delivery check
at every corner and in both modes.
