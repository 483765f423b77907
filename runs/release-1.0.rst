Release 1.0
===========

Release 1.0 is the frozen design with the key-bank parity change of the lane. It was
made by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``fc777ec``, with ``build/`` empty at the start and four threads (run
``release-1.0``, 23:57 to 02:53 UTC). That target rebuilds every level from RTL to GDS,
builds the parity change on the frozen lane's routed database, gathers the hand-off
views, runs the whole sign-off of each of the five configurations with the release
bars, and then runs the project's checks on the frozen design and on the change.

Every configuration gave SIGNOFF PASS with the release bars, nothing was open, and
every figure lay within the recorded run's (``record`` passed at each level against
runs ``signoff-closure`` and ``eco-parity``). All project checks passed.

Sign-off
--------

=============================== ============== ============== ============== ============== ==============
Figure                          sce_lane       sce_mac        sce_top        sce_lane_eco   sce_top_eco
=============================== ============== ============== ============== ============== ==============
Verdict, release bars           PASS           PASS           PASS           PASS           PASS
Setup slack, func SS (ps)       +22.8 (est.)   +34.8 (est.)   +33.8 (views)  +17.6 (est.)   +33.8 (views)
Hold slack, FF (ps)             +8.4 (est.)    +8.1 (est.)    +2.1 (views)   +8.7 (est.)    +2.1 (views)
Static IR drop, worst rail      0.71%          0.64%          1.35%          0.71%          1.35%
Power (mW)                      28.98 (est.)   24.73 (est.)   148.7 (all,    29.04 (est.)   149.0 (all,
                                                              est.)                         est.)
Clock insertion at SS (ps)      157            173            276            157            276
Mutants killed (control)        90.0% (100%)   93.3% (90%)    96.7% (95%)    90.0% (100%)   93.3% (95%)
Cells added / moved             -              -              -              89 / 1         -
Nets routed again               -              -              -              613            -
DRC, LVS, routing               pass           pass           pass           pass           pass
=============================== ============== ============== ============== ============== ==============

"est." marks figures that rest on the SRAMs' typical-only views, and "views" the
top's slack through the partitions' abstracts (budgets document, Estimates). Flat
timing below reads every level's netlist and parasitics together.

The ``lock`` check had nothing to compare in the clean checkout, since no locked copy
of the limits stands beside it. ``signoff lock`` in the working checkout at the same
commit compared the three locked limit files::

   pass files: 0 of 3 locked files are missing or changed
   LOCK PASS

Project checks
--------------

``make checks`` on the frozen design and ``make checks-eco`` on the change each passed
all five checks:

=========================== ===================================== =====================================
Check                       Frozen design                         With the changed lane
=========================== ===================================== =====================================
Scan shift                  every chain: 2 + 2 at the partitions, the changed lane's 2 and the top's 12
                            12 at the top (29,030 flops); the     (29,030 flops)
                            self-test's broken chain fails
Four-state reset            1,120 handshake output samples known  the same, on the patched RTL
Layout targets              utilization 52.1% and 54.8% at the    -
                            floorplan, die 1.87 with the long
                            side south, channels 10.8 um, SLVT
                            3.7, 8.4 and 4.7%
Summed IR drop              2.01% VDD (top 1.30 + lane 0.71),     2.01% VDD (top 1.30 + changed lane
                            1.96% VSS (top 1.35 + array 0.61)     0.71), 1.96% VSS
Flat timing, SS func        setup +22.9 ps, hold +20.9 ps         setup +17.6 ps, hold +20.9 ps
Flat timing, SS shift       setup +781.5 ps, hold +21.1 ps        setup +781.5 ps, hold +20.8 ps
Flat timing, FF func        setup +135.6 ps, hold +6.5 ps         setup +136.2 ps, hold +6.5 ps
Flat timing, FF shift       setup +895.1 ps, hold +8.4 ps         setup +895.1 ps, hold +8.4 ps
=========================== ===================================== =====================================

From the run's log::

   SIGNOFF PASS sce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS sce_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   5 passed, 0 failed
   change: 5 passed, 0 failed

The changed lane's goals and ``[frozen]`` table, from its report::

   goals: 89 cells added (at most 100), 1 moved (at most 2), 613 nets routed again (at most 1000)
   frozen: ports, pins, pin_order, outline, clock_tree: 0 changes each

What changed since the closure run
----------------------------------

- Each corner's timing view of the top now reads the partitions' views of the same
  corner. Until then the top's typical and fast views were written over the
  partitions' slow views, because the top's library list named only those. In the
  fast view the slowest clock-to-output (first table entry) was 486 ps in place of
  364 ps, and the largest setup arc 702 ps in place of 460 ps. A slow clock-to-output
  in a fast view hides hold misses at the chip. The hold arcs did not change. Only the
  hand-off views changed, since sign-off and flat timing read the partitions' own
  views at every corner.
- The parity change gained the top's LEF and Liberty at three corners over the
  changed lane's views (``make eco``, the hand-off of the change).
- The change's layout stages share one opener and one pin-list procedure. Rebuilt in
  the working build, the changed lane's DEF, netlist, SPEF, change list and views were
  byte-identical and its GDS differed only in its dates. This run's DEF, netlist,
  SPEF, change list and views equal them too.

On the way
----------

- Sign-off refuses ``--release`` together with ``--record`` (``CI and releases compare
  figures with the record; write it in a run of your own``). The release run therefore
  used ``--release`` alone and was held to the figures that runs ``signoff-closure``
  and ``eco-parity`` had recorded.
- A first release run from commit ``e2fea32`` was stopped during the lane's sign-off,
  so that the release would carry the merged ECO stages. Nothing had failed. Its
  changed lane (DEF, netlist, SPEF, views, and the GDS but for its dates) equalled the
  one that the merged stages built.

Hand-off
--------

``make handoff`` wrote ``build/handoff/LEVEL`` for each frozen level and
``build/handoff/eco/{sce_lane,sce_top}`` for the change: GDS, netlist, SPEF, abstract
LEF, Liberty at the slow, typical and fast corners, and the SDC of both modes. The
integration notes say what the chip needs from them and which are estimates.

Open and weaknesses
-------------------

- The six registers that the change added (four spare flops now in use and the two
  ``center_paired`` flops) are on no scan chain.
- The parity guard for a probe at or above the entry count cannot be told apart by
  any test, since no probe reaches such an entry (record of the parity change).
- Mutant survivors: the lanes' survivors, listed with their reasons in the closure
  record, and five found after the release (below). Each is now caught by a test or
  shown equivalent, but four are caught only by bench checks that sign-off's own
  bench does not compile, or by the array's own bench, which a release does not count.
- The SRAMs have typical views only, and the top reads the partitions through their
  abstracts, so the figures marked above are estimates.

Mutant survivors found after the release
----------------------------------------

The release runs draw the same mutants as the runs before them. Reading their
survivors again showed four in the multiply array that no record had listed, and one
in the top over the changed lane. Each got a better test after the release, in the
bench only, so the release's design and figures are unchanged.

- ``mac_weights.sv`` line 69 (``read_valid`` stuck at 1 for bank 0) enables the weight
  macro for reads that nobody asked for. The results are the same, so only power
  changes. A check bound into the array counts macro enables against requested rows
  and fails every run on it.
- ``mac_requant.sv`` line 166 (the count of centers in flight resets to 1) halves the
  requantizer's rate. A bound check of one channel a cycle fails 11 of 12 runs on it.
  The workload's cycles per voxel moved only from 20.66 to 20.68.
- ``mac_requant.sv`` line 164 (``centers[1]`` stuck at 0) lets a third center start
  while two wait. From the top's pins the pool takes every result within two cycles,
  so two centers never wait. The new ``array_stall`` run holds the pool's input full
  for 8 to 39 cycles at a time, and the tile then never completes on the mutant.
- ``mac_weights.sv`` line 49 (``!beat_bank`` inverted) lets a run start reading bank 0
  while a bank-0 weight beat still waits in the queue. At the top, a bank-0 tile's run
  starts 8 to 12 cycles after the last beat, which spends about two cycles in the
  array, and a bank-1 block cannot start before its run, so no top-level test can
  reach it. A new bench of the array alone (``make mac-bench``, and an extra bench of
  the array's sign-off) pulses ``cfg_run`` while the block's last beats are queued,
  in both banks and beside a block for the other bank, and compares every result with
  the interface specification's arithmetic. All three seeds fail on the mutant
  (``result lane 1 last 1 entry 197 feature 7f007f7f7f00007f, expected ...
  0000001815000300``) and seeds 1 to 16 pass on the RTL.
- ``sce_csr.sv`` line 111 (``w_data[12]`` stuck at 1, top over the changed lane) only
  matters for a STATUS write whose data arrives ahead of its address while PARITY is
  set. The bench sent address and data together by default, so no write used the held
  data. Writes now send their data first by default, and the registers run writes
  every CTRL bit and every other STATUS bit in all three orders. The parity run then
  fails on the mutant (``register 08 after a clean tile: read 00000100, expected
  00001100``). In the frozen design PARITY is never set, so this mutant cannot be
  caught there.

The array's first three are caught in ``make bench`` only, since sign-off's bench
compiles the testbench alone and sees only the top's pins. The array's own bench
counts in sign-off's mutant check, but not at a release, where the array's control
class stays at 90%.

Two ``--only bench,mutants`` runs on the working build show the effect. Run
``mac-mutants`` (commit ``d864e54``, the array with its own bench)::

   PASS  mutants      2 of 2 items passed, 140 s
     control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
     survivor 1 (all):      rtl/mac/mac_requant.sv:166 ...
     survivor 3 (all):      rtl/mac/mac_weights.sv:69 ...
     survivor 104 (control): rtl/mac/mac_requant.sv:164 ...

Run ``topeco-mutants`` (commit ``f7ca21d``, the top over the changed lane) lists only
the lanes' known survivors, and no longer ``sce_csr.sv``::

   PASS  mutants      2 of 2 items passed, 365 s
     survivor 4 (all): .../lane/lane_port.sv:23: u_lane0.u_gather.u_tap.out_valid stuck at 1 ...
     survivor 92 (control): .../lane/lane_probe.sv:651: 'park[0] && compare_context[0] == INDEX'(c)' stuck at 0 ...

