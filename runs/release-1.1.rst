Release 1.1
===========

Release 1.1 is release 1.0 with the parity change's six registers on the lane's scan
chains (record *Scan step of the parity change*). The frozen design, the RTL and the
top's layout are those of release 1.0. It was made by one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``1d6d8fd``, with ``build/``
empty at the start and four threads (run ``release-1.1``, 08:35 to 11:16 UTC). That
target rebuilds every level from RTL to GDS, builds the parity change and its scan
step on the frozen lane's routed database, gathers the hand-off views, runs the whole
sign-off of each of the five configurations with the release bars, and then runs the
project's checks on the frozen design and on the change.

Every configuration gave SIGNOFF PASS with the release bars, nothing was open, and
every figure lay within the recorded runs' (``record`` passed at each level against
runs ``signoff-closure`` and ``eco-scan``). All project checks passed.

Sign-off
--------

=============================== ============== ============== ============== ============== ==============
Figure                          sce_lane       sce_mac        sce_top        sce_lane_eco   sce_top_eco
=============================== ============== ============== ============== ============== ==============
Verdict, release bars           PASS           PASS           PASS           PASS           PASS
Setup slack, func SS (ps)       +22.8 (est.)   +34.8 (est.)   +33.8 (views)  +17.3 (est.)   +33.8 (views)
Hold slack, FF (ps)             +8.4 (est.)    +8.1 (est.)    +2.1 (views)   +8.7 (est.)    +2.1 (views)
Static IR drop, worst rail      0.71%          0.64%          1.35%          0.71%          1.35%
Power (mW)                      28.98 (est.)   24.73 (est.)   148.7 (all,    29.04 (est.)   149.0 (all,
                                                              est.)                         est.)
Clock insertion at SS (ps)      157            173            276            157            276
Mutants killed (control)        90.0% (100%)   93.3% (90%)    96.7% (95%)    90.0% (100%)   96.7% (95%)
Cells added / moved             -              -              -              89 / 1         -
Nets routed again               -              -              -              618            -
DRC, LVS, routing               pass           pass           pass           pass           pass
=============================== ============== ============== ============== ============== ==============

From the run's log::

   SIGNOFF PASS sce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS sce_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   5 passed, 0 failed
   change: 5 passed, 0 failed

"est." marks figures that rest on the SRAMs' typical-only views, and "views" the
top's slack through the partitions' abstracts (budgets document, Estimates). Flat
timing below reads every level's netlist and parasitics together.

The ``lock`` check had nothing to compare in the clean clone, since no locked copy of
the limits stands beside it. ``signoff lock`` in the working checkout at the same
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
Scan shift and coverage     every chain: 2 + 2 at the partitions, the changed lane's 2 (2,578 and 2,583)
                            12 at the top (29,030 flops); every   and the top's 12 (29,054 flops);
                            flop on a chain but 8 unused spares   every flop on a chain but 4 unused
                            and 4 reset synchronizer stages; the  spares and 4 reset synchronizer
                            self-test's faults are found          stages
Four-state reset            1,120 handshake output samples known  the same, on the patched RTL
Layout targets              passed                                -
Summed IR drop              2.01% VDD (top 1.30 + lane 0.71),     2.01% VDD (top 1.30 + changed lane
                            1.96% VSS (top 1.35 + array 0.61)     0.71), 1.96% VSS
Flat timing, SS func        setup +22.9 ps, hold +20.9 ps         setup +17.3 ps, hold +20.9 ps
Flat timing, SS shift       setup +781.5 ps, hold +21.1 ps        setup +781.5 ps, hold +20.8 ps
Flat timing, FF func        setup +135.6 ps, hold +6.5 ps         setup +135.6 ps, hold +6.5 ps
Flat timing, FF shift       setup +895.1 ps, hold +8.4 ps         setup +895.1 ps, hold +8.4 ps
=========================== ===================================== =====================================

The release build's changed lane (DEF, netlist, SPEF, chain list, LEF and Liberty
views) equals the working build of run ``eco-scan`` byte for byte, and its GDS
differs only in its dates.

What changed since release 1.0
-------------------------------

- The scan step puts the four probe spare flops and the two ``center_paired`` flops on
  lane chain 1, which grows from 2,577 to 2,583 flops (record *Scan step of the parity
  change*). Together the two steps add 89 cells, resize 20, move 1 and route 618 nets
  again on the frozen lane. The scan step alone resizes 6 and routes 21 nets again.
- The scan check also requires every flop of a level's own netlist on a chain, apart
  from the listed exclusions (reset synchronizer stages, unused spare flops).
- ``make handoff`` gathers the lane of both steps, its chain list and the top's views
  over it in ``build/handoff/eco``. The integration notes give the chain lengths.
- The bench and test changes made after release 1.0 (record *Release 1.0*, Mutant
  survivors found after the release) are part of this release.
- Release 1.0's changed lane still builds from this tree with ``make eco-lane``, and
  equals the release 1.0 build (GDS dates aside).

The top's mutant at ``lane_probe.sv`` line 623
----------------------------------------------

A clean ``--release`` run of commit ``522f51c`` read the top's control class at 90%
(18 of 20) against 95% in release 1.0, because the top's mutant 94
(``lane_probe.sv`` line 623 in ``u_lane0``) stood as a survivor. The commits between
``fc777ec`` and ``522f51c`` change only benches, patches of the bench and records, and
a run of ``522f51c`` draws the same 150 mutants as release 1.0, with the same verdicts.

In the mutated netlist the constant of line 623 is the hold enable of
``context_address[7]`` when the context is allocated for a search that needs no probe,
so on the mutant the register loads ``bank_address[1]``. The register is read only as
F0's address, and only while that context's response is a miss, when F0 is not
enabled. A later search in the context overwrites it when it parks. No output of the
lane or the top can show the mutant. With it in ``u_lane0``, all twelve bench runs
gave the same F0 accesses and lane 0 responses as the RTL, cycle for cycle, and only
F0's address while idle differed.

Sign-off sets such a mutant aside after an analysis under a CPU-time limit of 39 s.
The analysis ends the same way in every run whose logs were read, after 23 to 32 s
of CPU time, the longer times on a busier machine. The ``522f51c`` release run's logs
are not on this machine, so that its analysis ran out of time is inferred from those
times. An ``--only bench,mutants`` run of the top at ``522f51c`` (run ``mut623``) set
it aside again and read 95% (19 of 20). No test can answer the mutant, so it is listed
as a weakness below. In this release run the analysis finished and set the mutant aside again (control
95%, 19 of 20, at ``sce_top`` and ``sce_top_eco``).

Hand-off
--------

``make handoff`` wrote ``build/handoff/LEVEL`` for each frozen level and
``build/handoff/eco/{sce_lane,sce_top}`` for the change: GDS, netlist, SPEF, abstract
LEF, Liberty at the slow, typical and fast corners, the SDC of both modes, and the
changed lane's chain list. The integration notes say what the chip needs from them and
which are estimates.

Open and weaknesses
-------------------

- The parity guard for a probe at or above the entry count cannot be told apart by
  any test, since no probe reaches such an entry (record of the parity change).
- Mutant survivors: the lanes' survivors, listed with their reasons in the closure
  record. Some are equivalent, and some are caught only by bench checks that
  sign-off's own bench does not compile, or by the array's own bench, which a release
  does not count.
- Whether sign-off sets aside the top's mutant at ``lane_probe.sv`` line 623 depends on
  the machine's load (below), so the top's control figure reads 95% or 90% from run to
  run without any change.
- The SRAMs have typical views only, and the top reads the partitions through their
  abstracts, so the figures marked above are estimates.
