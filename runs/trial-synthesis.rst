Trial synthesis and the number of search contexts
=================================================

The first synthesis of every level at full size, at the slow corner (SS, 0.63 V,
100 C) with LVT flops and LVT, RVT and SLVT logic, registers kept by name, from the
RTL of commit ``abd7a4d``. The slack is the synthesis tool's own estimate with ideal
clocks, before placement.

============= ======== ======= ============ ====== ======== ===========
Level         Cells    Flops   Clock gates  SLVT   Area um2 Est. WNS ps
============= ======== ======= ============ ====== ======== ===========
sce_lane (16) 17,083   4,897   48           3.3%   5,433    -19.7
sce_mac       17,296   5,168   20           7.0%   5,951    -55.1
sce_top       11,121   3,310   4            3.2%   1,719    -3.1
============= ======== ======= ============ ====== ======== ===========

The lane's ``SEARCH_CONTEXTS`` was then synthesized at 20 and 24 with the same script:

=============== ======== ======= ============
Contexts        Cells    Flops   Clock gates
=============== ======== ======= ============
16              17,083   4,897   48
20              17,967   5,157   52
24              18,577   5,413   56
=============== ======== ======= ============

We set ``SEARCH_CONTEXTS`` to 20, which comes within 33 cells of the planned 18,000.
The workload run gave 20.65 cycles per voxel at 16 contexts and 20.66 at 20, so the
multiply array, not the number of searches in flight, bounds the rate.

The multiply array comes out 6,700 cells under its plan of 24,000 (18,006 after the
requantizer change below), and the top at its
plan of 11,000. Neither was changed to reach a size.

Not checked here: timing with placement, scan and the clock tree, which the trial
placement records cover.

Requantizer stall
-----------------

The first workload run gave 23.32 cycles per voxel against about 20.4 expected. The
array copied a set into a single snapshot register at each end marker, and the
round-robin over the lanes makes the four lanes' centers end nearly together, so their
markers came in bursts. Counters in a scratch copy of the issue stage showed 9,333
cycles of a marker waiting for the requantizer over the 3,480 centers of the run (2.7
a center).

================================= ================= ======== =======
Change                            cycles_per_voxel  Cells    Flops
================================= ================= ======== =======
single snapshot (first RTL)       23.32             17,296   5,168
snapshot queue, depth 2           22.06             18,591   5,442
snapshot queue, depth 4           20.65             19,969   5,980
read the set in place (kept)      20.65             18,006   5,109
================================= ================= ======== =======

The requantizer now reads the set where it is, and a set's next pairs wait only until
its channel 0 has been read. No marker waits any longer in the workload run, and all
eleven bench runs pass.
