Release 2.0
===========

Release 2.0 is the 1,250 MHz grade of the engine: the frozen RTL with the key-bank
parity and the grade's port changes, synthesized and laid out at 800 ps in the
outlines, pins and partition places of release 1.1 (record *The 1,250 MHz grade*). It
was made by one ``make signoff-1250 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` from a
clean clone of commit ``1e48e64``, with ``build/`` empty at the start (run
``release-2.0``, 17:48 to 19:10 UTC). That target synthesizes the grade's three
levels from its RTL, lays them out to GDS with their abstracts, gathers the hand-off
views, runs the whole sign-off of each configuration with the release bars, and then
runs ``make checks-1250``.

Every configuration gave SIGNOFF PASS with the release bars, nothing was open, and
every figure lay within the recorded runs' (``record`` passed at each level against
run ``grade-1250``). ``make checks-1250`` passed, and the target ended with exit 0.

Sign-off
--------

=============================== ============== ============== =================
Figure                          sce_lane_1250  sce_mac_1250   sce_top_1250
=============================== ============== ============== =================
Verdict, release bars           PASS           PASS           PASS
Setup slack, func SS (ps)       +21.6 (est.)   +18.1 (est.)   +9.2 (views)
Hold slack, FF (ps)             +8.2 (est.)    +6.9 (est.)    +6.9 (views)
Static IR drop, worst rail      0.67%          0.61%          1.17%
Power (mW)                      32.34 (est.)   27.86 (est.)   166.2 (all, est.)
Clock insertion at SS (ps)      160            170            278
SLVT share of cells             4.1%           13.5%          15.1%
Mutants killed (control)        90.0% (100%)   93.3% (90%)    96.7% (90%)
DRC, LVS, routing               pass           pass           pass
=============================== ============== ============== =================

From the run's log::

   SIGNOFF PASS sce_lane_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

"est." marks figures that rest on the SRAMs' typical-only views, and "views" the
top's slack through the partitions' abstracts (budgets document, Estimates).

The ``lock`` check had nothing to compare in the clean clone, since no locked copy of
the limits stands beside it. ``signoff lock`` in the working checkout at the same
commit compared the locked files::

   pass files: 0 of 55 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Project checks
--------------

``make checks-1250`` in the same run::

   PASS scan_shift selftest: the broken chain and the flops off the chains fail, the good chain and the unused spare pass
   PASS scan_shift sce_lane: 2 of 2 chains shift, 5189 flops
   PASS scan_cover sce_lane: 5189 flops, 5189 on chains, 0 excluded
   PASS scan_shift sce_mac: 2 of 2 chains shift, 5134 flops
   PASS scan_cover sce_mac: 5134 flops, 5134 on chains, 0 excluded
   PASS scan_shift sce_top: 12 of 12 chains shift, 29191 flops
   PASS scan_cover sce_top: 3305 flops, 3301 on chains, 4 excluded (reset synchronizer stages 4)
   PASS reset: 1120 output samples known, from 6 axi_clk cycles into reset to 64 after release
   PASS sce_lane slvt: 4.1% (873 of 21379 cells), at most 35%
   PASS sce_mac slvt: 13.5% (3033 of 22431 cells), at most 35%
   PASS sce_top slvt: 15.1% (2519 of 16709 cells), at most 35%
   PASS ir VDD: 1.82% (top 1.15 + sce_lane_1250 0.67), at most 2.5%
   PASS ir VSS: 1.82% (top 1.17 + sce_lane_1250 0.65), at most 2.5%
   PASS flat SS func: ... (worst slack 3.1 and 17.7 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat SS shift: ... (worst slack 779.1 and 25.6 ps; ...)
   PASS flat FF func: ... (worst slack 84.5 and 6.9 ps; ...)
   PASS flat FF shift: ... (worst slack 894.4 and 7.9 ps; ...)
   5 passed, 0 failed
   PASS pins selftest: a moved pin fails
   PASS pins sce_lane: 591 pins, size 70.848 x 166.59 um, 0 differences from the reference
   PASS pins sce_mac: 238 pins, size 78.192 x 155.25 um, 0 differences from the reference
   PASS pins top: 325 pins, 5 partitions, 0 differences from the reference
   PASS port trace selftest: parity: the pins differ from cycle 34503 on
   PASS port trace: the grade's scratchpad pins equal the change's in every cycle of 13 runs

The layout targets' other lines (utilization 52.4% and 55.1% at the floorplan, the
die, the 10.8 um channels, cell counts) passed as in run ``grade-1250``.

The 1,125 MHz line in the same clone
------------------------------------

The pin check builds release 1.1's levels and change in the clone as its reference
(``make layout-final eco`` from the same commit). ``scripts/compare_builds.sh``
compared them with the build folder of run ``release-1.1``::

   PASS builds: 48 files equal, 0 differ

The comparison ran after the release run, from the working checkout, since
``scripts/compare_builds.sh`` and ``scripts/gds_digest.py`` came in the commit after
``1e48e64``. It covers the netlist, DEF, parasitics, abstracts, chain list and GDS of
the frozen lane, array and top, of the parity step's lane and of the scan step's lane
and top.

So at this commit ``make signoff`` builds release 1.1's levels and its change as
released; no script or setting that their stages read has changed.

What was not run or stays open
------------------------------

- Sign-off's ``record`` check compared the figures with the working runs of
  ``grade-1250`` (``runs/signoff.csv``).
- Mutant survivors: at the lane ``lane_port.sv`` line 23, ``lane_gather.sv`` line 87
  and ``lane_probe.sv`` line 213; at the array ``mac_requant.sv`` lines 164 and 166 and
  ``mac_weights.sv`` lines 49 and 69; at the top ``lane_port.sv`` line 23 and
  ``lane_probe.sv`` lines 650 and 651. In run ``grade-1250`` sign-off set aside the
  top's line 650 and caught the array's line 49, so the control figures of the array
  and the top read 95% there and 90% here. Why the top's line 650 was set aside in one
  run and the array's line 49 caught in one run only was not looked into. Two mutants
  made by hand in the port's new logic survive the locked testbench (``store_take``
  as ``st_ready`` alone, ``ready_seen`` held at 1).
- The four-state reset check holds ``st_ready`` at 1.
- Figures on the SRAMs' typical-only views and on the partitions' abstracts are
  estimates.
