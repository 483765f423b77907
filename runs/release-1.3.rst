Releases 1.3 and 2.3
====================

Each line's release run was one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` (``make signoff-1250`` for the grade) from a clean clone with
``build/`` empty, one after the other on the same machine: run ``release-1.3`` from
commit ``bdec1cf`` and run ``release-2.3`` from commit ``c8b2164``. The two commits
differ in documents, records and the build comparison script only. Run ``release-1.3``
ended with exit 0. Run ``release-2.3`` failed one check for want of its inputs, and
release 2.3's release run was made again as a whole, run ``release-2.3-whole`` from
commit ``de26c92``, which ended with exit 0.

Release 1.3
-----------

Sign-off with the release bars:

.. code-block:: text

   SIGNOFF PASS sce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_r13: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every ``record`` check passed against the recorded runs (``r13-record`` for the new
top). The lock check is not applicable in a clean clone; ``signoff lock`` in the working
checkout at the same commit gave LOCK PASS, 0 of 55 locked files changed.

``make checks-r13`` in the same run:

.. code-block:: text

   PASS scan_shift sce_top: 12 of 12 chains shift, 29057 flops
   PASS scan_cover sce_top: 3308 flops, 3304 on chains, 4 excluded (reset synchronizer stages 4)
   PASS reset: 1120 output samples known, from 6 axi_clk cycles into reset to 64 after release
   PASS ir VDD: 1.74% (top 1.03 + sce_lane_eco 0.71), at most 2.5%
   PASS ir VSS: 1.66% (top 1.05 + sce_mac 0.61), at most 2.5%
   PASS flat SS func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 17.3 and 20.6 ps; propagated clocks; 5 partitions; extracted parasit
   PASS flat SS shift: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 751.5 and 23.6 ps; propagated clocks; 5 partitions; extracted paras
   PASS flat FF func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 167.5 and 3.6 ps; propagated clocks; 5 partitions; extracted parasit
   PASS flat FF shift: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 878.3 and 5.3 ps; propagated clocks; 5 partitions; extracted parasi
   PASS delivery SS func
   PASS delivery SS shift
   PASS delivery TT func
   PASS delivery TT shift
   PASS delivery FF func
   PASS delivery FF shift
   2 passed, 0 failed
   19 passed, 0 failed
   PASS chain on release 1.2
   13 passed, 0 failed
   PASS pin trace: release 1.2's pins equal release 1.1's but for ID bit 0, CTRL bit 3 and events at a clear
   PASS pin trace: release 1.2's pins equal release 2.2's in every cycle of 19 runs
   7 passed, 0 failed
   PASS weight port prove: the spare entry's mutant equals the skid
   PASS scan_shift sce_top: 12 of 12 chains shift, 29057 flops
   PASS chain_table r13: 12 of 12 chains as the scan check gives them
   release 1.3: 16 passed, 0 failed

The clone's build equals the working build in which the figures of the README were
read (``scripts/compare_builds.sh``: 40 files equal, 0 differ, the new top's netlist,
DEF, parasitics, views and chain list among them).

Release 2.3
-----------

.. code-block:: text

   SIGNOFF PASS sce_lane_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_1250_r23: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make checks-r23`` in the same run:

.. code-block:: text

   check-pins-1250 failed
   release 2.3: 15 passed, 1 failed

The pin check compares the grade's abstracts and top with the 1,125 MHz line's lane and
release 1.3's top, which ``make signoff-1250`` did not build, so it failed on a missing
input (``build/eco/scan/sce_lane/abstract/sce_lane.lef``); every other check passed, among
them scan, reset, layout targets, IR (1.82% VDD, 1.56% VSS), flat timing (setup +6.9,
hold +6.9 ps), the clock delivery at SS, TT and FF in both modes, the short reset runs,
the traces, the power change's equivalence, the test enable and release 2.2's bench runs
and the chain table. Commit ``16bbd63`` makes the pin check build what it compares with,
and the check run again in the same clone at that commit (run ``release-2.3-pins``)
built what it needs and passed: every pin of the lane (591), the array (238) and the top
(325) equal to the 1,125 MHz line's, and its self-test failed on a moved pin. The clone's grade build equals
the working build (``scripts/compare_builds.sh``: 27 files equal, 0 differ).

Run ``release-2.3-whole``, from a clean clone of commit ``de26c92`` with ``build/``
empty, ``make signoff-1250 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8``, 10:41 to 12:36
UTC on 2026-12-25, exit 0. The commits after ``16bbd63`` change documents and records
only.

.. code-block:: text

   SIGNOFF PASS sce_lane_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_1250_r23: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS ir VDD: 1.82% (top 1.18 + sce_lane_1250 0.64), at most 2.5%
   PASS ir VSS: 1.56% (top 0.94 + sce_lane_1250 0.62), at most 2.5%
   PASS flat SS func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 6.9 and 15.6 ps; ...)
   PASS flat FF func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 86.1 and 6.9 ps; ...)
   PASS pins sce_lane: 591 pins, size 70.848 x 166.59 um, 0 differences from the reference
   PASS pins sce_mac: 238 pins, size 78.192 x 155.25 um, 0 differences from the reference
   PASS pins top: 325 pins, 5 partitions, 0 differences from the reference
   PASS chain_table r23: 12 of 12 chains as the scan check gives them
   release 2.3: 16 passed, 0 failed

Every ``record`` check passed against the recorded runs; the top's worst slacks in its
report equal run ``r23-record``'s (setup +11.4 ps at SS, hold +2.5 ps at FF). The
pin check built the 1,125 MHz line's lane and release 1.3's top that it compares with.
The clone's builds equal the working build (``scripts/compare_builds.sh`` with the
clone's build as the reference, since the working build also holds earlier releases'
layouts: 27 files equal, 0 differ in the grade's folder; 40 equal, 0 differ in the
1,125 MHz line's, release 1.3's top among them). ``signoff lock`` in the working checkout
at the same commit gave LOCK PASS, 0 of 55 locked files changed. Release 2.3 is signed
off.

What was not run or stays open
------------------------------

- The stated insertions stand in two places, the delivery check's settings and the
  integration notes, and move by a few ps with any new layout of a top.
- The delay stages' count rests on a scale per line between the flow's estimate and
  sign-off's extraction (1.065 and 0.955), read on earlier layouts.
- Release 2.3's top keeps +2.5 ps of hold at FF (``st_ready`` to ``u_drain.st_valid``).
- The check targets of earlier releases (``make checks``, ``checks-eco``,
  ``checks-r12``, ``checks-1250``, the chain tables of 1.1, 1.2 and 2.2) read documents
  and layouts of those releases and fail at this commit; they run at their releases'
  commits.
