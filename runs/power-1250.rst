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
that part at 57.2 mW. The lane's split by unit and kind (mW):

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
