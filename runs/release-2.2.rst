Release 2.2
===========

Release 2.2 is release 2.1 with a metal-only change of the grade's top: the STATUS
clear acts once, so an event at either of its two ``clk`` edges is kept, and CTRL bit 3
(PARITY_STOP) holds the load channel while STATUS.PARITY is set (record *Release 2.2
in metal*). Run ``release-2.2``: one ``make signoff-1250 SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` from a clean clone of commit ``485fafe``, with ``build/`` empty at
the start and the layout at its default four threads, 05:06 to 07:30 UTC (143 minutes).

Every configuration gave SIGNOFF PASS with the release bars, nothing was open, the
``record`` check found every figure equal to the recorded runs (``record-2.1`` for the
partitions and release 2.1's top, ``record-2.2`` for the changed top), and ``make
checks-1250`` passed. The make exited 0.

Sign-off
--------

=============================== ============== ============== ============== ==============
Figure                          sce_lane_1250  sce_mac_1250   sce_top_1250   sce_top_1250_eco
=============================== ============== ============== ============== ==============
Verdict, release bars           PASS           PASS           PASS           PASS
Power (mW)                      26.00 (est.)   23.68 (est.)   136.49 (est.)  136.49 (est.)
Setup slack, func SS (ps)       +24.3 (est.)   +26.8 (est.)   +11.4 (views)  +11.2 (views)
Hold slack, FF (ps)             +5.9 (est.)    +6.9 (est.)    +8.9 (views)   +8.3 (views)
Synthesized cells               18,125         18,489         11,113         11,137
Wire length (um)                147,980        176,190        380,690        382,590
Mutants killed (control)        90.0% (100%)   93.3% (90%)    96.7% (95%)    93.3% (95%)
Frozen check                    -              -              -              PASS
Equivalence with files.synth    PASS           PASS           PASS           PASS
DRC, LVS, routing               pass           pass           pass           pass
=============================== ============== ============== ============== ==============

The top's power is the whole engine's, the partitions' runs included. ``sce_top_1250``
is release 2.1's final top, the change's start, built again in the same run; its
figures equal release 2.1's. From the run's log::

   SIGNOFF PASS sce_lane_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sce_top_1250_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``lock`` check had nothing to compare in the clean clone. ``signoff lock`` in the
working checkout at the same commit gave LOCK PASS (0 of 55 locked files changed).

The changed top
---------------

The change was built in the clone from release 2.1's final top of the same run. Its
DEF, netlist, SPEF, views and change list equal those of the ``record-2.2`` run byte
for byte, and its GDS with the dates zeroed. Its record::

   PASS record selftest: a moved cell fails
   components 97664 in the start, 0 added, 0 removed, 0 changed
   pins       327 in the start, 0 added, 0 removed, 0 changed
   nets       62 changed
   mask list  M2(61) M3(59) M4(37) M5(15) M6(11) M7(9) VIA12(61) VIA23(59) VIA34(37) VIA45(15) VIA56(11) VIA67(9)

Project checks
--------------

``make checks-1250`` in the same run, on release 2.2 (release 2.1's partitions and the
changed top)::

   PASS scan_shift selftest: the broken chain and the flops off the chains fail, the good chain and the unused spare pass
   PASS scan_shift sce_lane: 2 of 2 chains shift, 5189 flops
   PASS scan_cover sce_lane: 5189 flops, 5189 on chains, 0 excluded
   PASS scan_shift sce_mac: 2 of 2 chains shift, 5134 flops
   PASS scan_cover sce_mac: 5134 flops, 5134 on chains, 0 excluded
   PASS scan_shift sce_top: 12 of 12 chains shift, 29214 flops
   PASS scan_cover sce_top: 3328 flops, 3324 on chains, 4 excluded (reset synchronizer stages 4)
   PASS reset: 1120 output samples known, from 6 axi_clk cycles into reset to 64 after release
   PASS sce_lane utilization: 52.5% (6094.1 of 11616.5 um2) at the floorplan, target 52% +/- 1
   PASS sce_lane slvt: 4.2% (921 of 21732 cells), at most 35%
   PASS sce_lane cells synthesized: 18125 against the plan's 18000 (+125, +0.7%), ceiling 54000
   PASS sce_lane cells layout: 21732 against the plan's 18000 (+3732, +20.7%), ceiling 54000
   PASS sce_mac utilization: 55.1% (6582.8 of 11946.3 um2) at the floorplan, target 55% +/- 1
   PASS sce_mac slvt: 13.0% (2936 of 22519 cells), at most 35%
   PASS sce_mac cells synthesized: 18489 against the plan's 24000 (-5511, -23.0%), ceiling 72000
   PASS sce_mac cells layout: 22519 against the plan's 24000 (-1481, -6.2%), ceiling 72000
   PASS sce_top die: 415.152 x 222.210 um, aspect 1.87 with the south side long, target 1.8 to 2.2 long side south
   PASS sce_top channels: u_lane0-u_lane1 10.800, u_lane1-u_mac 10.800, u_mac-u_lane2 10.800, u_lane2-u_lane3 10.800 um, at most 12
   PASS sce_top slvt: 7.6% (1264 of 16709 cells), at most 35%
   PASS sce_top cells synthesized: 11137 against the plan's 11000 (+137, +1.2%), ceiling 33000
   PASS sce_top cells layout: 16709 against the plan's 11000 (+5709, +51.9%), ceiling 33000
   PASS ir VDD: 1.85% (top 1.21 + sce_lane_1250 0.64), at most 2.5%
   PASS ir VSS: 1.56% (top 0.94 + sce_lane_1250 0.62), at most 2.5%
   PASS flat SS func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 11.2 and 15.6 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat SS shift: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 776.1 and 21.5 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat FF func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 88.7 and 6.9 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat FF shift: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 892.5 and 7.7 ps; propagated clocks; 5 partitions; extracted parasitics)
   5 passed, 0 failed
   PASS pins selftest: a moved pin fails
   PASS pins sce_lane: 591 pins, size 70.848 x 166.59 um, 0 differences from the reference
   PASS pins sce_mac: 238 pins, size 78.192 x 155.25 um, 0 differences from the reference
   PASS pins top: 325 pins, 5 partitions, 0 differences from the reference
   PASS pins top: 325 pins, 5 partitions, 0 differences from the reference
   PASS port trace selftest: parity: the pins differ from cycle 34502 on
   PASS port trace: the grade's pins equal release 2.0's in every cycle of 13 runs
   PASS port trace: the grade's pins equal the change's in every cycle of 13 runs
   PASS sce_lane selftest: the gate's enable inverted differs, PO: u_f0.u_macro.rd_out[0]$_DFFE_PP_:data (index 0)
   PASS sce_mac selftest: the gate's enable inverted differs, PO: u_weights.g_bank[1].u_bank.u_macro.rd_out[0]$_DFFE_PP_:data (index 0)
   PASS sce_top: its RTL and the library modules that it places equal release 2.0's
   sce_lane: 2 SRAM wrapper gates in 2 of 4 wrappers, 0 partition scan_en pins, 2 passed, 0 failed
   sce_mac: 2 SRAM wrapper gates in 2 of 2 wrappers, 0 partition scan_en pins, 2 passed, 0 failed
   sce_top: 0 SRAM wrapper gates in 0 of 0 wrappers, 5 partition scan_en pins, 5 passed, 0 failed
   sce_top: 0 SRAM wrapper gates in 0 of 0 wrappers, 5 partition scan_en pins, 5 passed, 0 failed
   13 passed, 0 failed
   PASS pin trace: release 2.2's pins equal release 2.1's but for ID bit 0, CTRL bit 3 and events at a clear
   19 passed, 0 failed
   2 of 2 clear runs fail on release 2.1 as expected
   PASS chain on release 2.2
   PASS chain selftest: fails on release 2.1, BENCH FAIL test clear_done, cycle 1057: DONE set at the first clk edge (1040) of a clear was lost, STATUS 00000000, irq 100 after edges 1041 to 104

The test enable check's self-test (one feature bank's gate tied to 0) failed as it
must, and the equivalence of the power change against release 2.0 ended equivalent at
the lane and at the array, each self-test deciding in seconds.

Releases 1.1 and 2.1 at the release commit
------------------------------------------

The pin check builds release 1.1's levels and change in the clone as its reference
(``make layout-final eco`` from the same commit). After the run,
``scripts/compare_builds.sh`` compared them with a build of release 1.1 made from its
commit ``1d6d8fd`` on this machine, and the grade's levels up to release 2.1's final
top with release 2.1's release build (run ``release-2.1``)::

   scripts/compare_builds.sh build <release 1.1 build>
   PASS builds: 48 files equal, 0 differ
   scripts/compare_builds.sh build/g1250 <release 2.1's build>/g1250
   PASS builds: 27 files equal, 0 differ

So at this commit ``make signoff`` builds release 1.1 as released, and the grade's
build equals release 2.1's up to the change's start.

Mutants
-------

The changed RTL moved the top's draw. Three drawn mutants fall in the changed files
(``sce_csr.sv`` lines 103 and 108, ``sce_status.sv`` line 32), and all three are caught.
Survivors of the release runs:

- lane: ``lane_port.sv`` line 23, ``lane_gather.sv`` line 87, ``lane_probe.sv`` line 213;
- array: ``mac_requant.sv`` lines 164 and 166, ``mac_weights.sv`` lines 50 and 70 (line
  50 is caught by the array's own bench, which a release does not count);
- release 2.1's top: ``lane_port.sv`` line 23 and ``lane_probe.sv`` line 651;
- the changed top: ``lane_port.sv`` line 23, ``lane_probe.sv`` line 651 and a new one of
  this draw, ``sce_skid.sv`` line 53 at ``u_weight_port`` (its spare entry never takes a
  new word). We did not look into which stimulus fills that spare entry, and the bench
  has no test for it.

What was not run or stays open
------------------------------

- The mask list holds M5 to M7 and V4 to V6 as well: a changed net of the start loses
  its whole wire and is routed anew, so its old upper-layer wire counts.
- PARITY's path to the loader holds +11.2 ps at SS, the least of the changed paths, after
  the branch's two hold buffers were bypassed. Those buffers stay on the enable net
  with their output open.
- The pin trace allows CTRL bit 3 in CTRL reads beside ID bit 0, because the locked
  register test writes CTRL's unused bits as 1. No event met a clear in the 13 locked
  runs, so the trace's allowance for such cycles was not exercised there.
- Sign-off runs the six new bench runs chained in one run after the parity run; the
  project's ``bench-r22`` runs them one by one, with the checks bound into the lanes.
- As in release 2.1: the lanes' key banks stay on the free clock, the read of an SRAM
  after an idle cycle rests on simulation, the four-state reset check holds
  ``st_ready`` at 1, and figures on the SRAMs' typical-only views and the partitions'
  abstracts are estimates.
- ``signoff/pending`` is empty, and no limit was found to misstate the requirements.
