Release 1.2
===========

Release 1.2 is not yet released: the release run below signed off all six
configurations with the release bars, but it was ended during the project's checks on
release 1.2, so not every check ran in it.

Release 1.2 is release 1.1 with its top brought to register map revision 1.1, the
behaviour of release 2.2 at every register and pin in functional use: a STATUS clear
acts once, CTRL bit 3 (PARITY_STOP) holds the load channel while STATUS.PARITY is set,
and ID reads 0x5CE0_0101. The change is built with new cells on release 1.1's final top,
whose cells, places, pins and clock tree stay (record *Release 1.2: the change on release
1.1's final top*). The lanes and the array are release 1.1's.

It was made by one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` from a
clean clone of commit ``e1b3091``, with ``build/`` empty at the start and the layout at
its default four threads (run ``release-1.2``, started 19:00 UTC, ended by the session's
end at about 22:45 UTC). That target builds
release 1.1's levels and its parity change, then release 1.2's change, gathers the
hand-off views, runs the whole sign-off of each of the six configurations with the
release bars, and then the project's checks on the frozen design, on release 1.1's
change and on release 1.2.

Every configuration gave SIGNOFF PASS with the release bars, nothing was open, and the
``record`` check found every figure equal to the recorded runs (``signoff-closure`` and
``eco-scan`` for release 1.1's configurations, ``r12-record-2`` for the changed top).
The project's checks on the frozen design and on release 1.1's change passed. Of
``make checks-r12`` the scan, reset, layout, IR, flat timing, record, clock and path
tables, views, ``bench-r12``, ``bench-r12-on-r11`` and ``bench-r12-chain`` passed; the
run was ended while it built the pin trace's bench, so ``check-trace-r12``,
``check-trace-lines``, ``bench-r12-review``,
``bench-r12-review-on-r11``, ``proof-weight-port`` and ``check-chain-table-r12`` did not
run in it. Each passed in the working build on the same RTL, bench and layout (record
*Release 1.2: the change on release 1.1's final top*), which is not the release run.

Sign-off
--------

=============================== ============ ============ ============ ============ ============ ============
Figure                          sce_lane     sce_mac      sce_top      sce_lane_eco sce_top_eco  sce_top_eco2
=============================== ============ ============ ============ ============ ============ ============
Verdict, release bars           PASS         PASS         PASS         PASS         PASS         PASS
Setup slack, func SS (ps)       +22.8 (est.) +34.8 (est.) +33.8        +17.3 (est.) +33.8        +16.2
                                                          (views)                   (views)      (views)
Hold slack, FF (ps)             +8.4 (est.)  +8.1 (est.)  +2.1 (views) +8.7 (est.)  +2.1 (views) +1.0 (views)
Static IR drop, worst rail      0.71%        0.64%        1.35%        0.71%        1.35%        1.38%
Power (mW, est.)                28.98        24.73        148.74       29.04        148.96       149.02
Clock insertion at SS (ps)      157          173          276          157          276          278
Mutants killed (control)        90.0% (100%) 93.3% (90%)  96.7% (95%)  90.0% (100%) 96.7% (95%)  96.7% (95%)
Cells added                     -            -            -            89           0            354
Nets routed again               -            -            -            618          -            440
=============================== ============ ============ ============ ============ ============ ============

From the run's log::

   SIGNOFF PASS sce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS sce_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS sce_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``lock`` check had nothing to compare in the clean clone; ``signoff lock`` in the
working checkout, whose signoff/ folder equals the release commit's, gave LOCK PASS (0 of 55 locked
files missing or changed).

The changed top
---------------

The change was built in the clone from release 1.1's final top of the same run. Its DEF,
netlist, SPEF, chain list and abstract LEF equal those of the ``r12-record-2`` run byte
for byte. Its frozen check kept release 1.1's ports, pins, pin order, outline, placement
and clock tree, with the 26 new clock sinks excepted by name, and its equivalence check
found the layout equal to a synthesis of the changed RTL.

Project checks
--------------

``make checks`` (the frozen design), ``make checks-eco`` (release 1.1's change) and
``check-chain-table-1125`` passed as in release 1.1: 5 of 5, 5 of 5, and 12 of 12 chains
as the scan check gives them, each self-test failing as it must. ``make checks-r12`` on
release 1.2, from the run's log::

   PASS scan_shift sce_top: 12 of 12 chains shift, 29080 flops
   PASS scan_cover sce_top: 3331 flops, 3327 on chains, 4 excluded (reset synchronizer stages 4)
   PASS reset: 1120 output samples known, from 6 axi_clk cycles into reset to 64 after release
   PASS sce_top slvt: 4.7% (779 of 16707 cells), at most 35%
   PASS sce_top cells synthesized: 11204 against the plan's 11000 (+204, +1.9%), ceiling 33000
   PASS ir VDD: 2.04% (top 1.33 + sce_lane_eco 0.71), at most 2.5%
   PASS ir VSS: 2.00% (top 1.38 + sce_mac 0.61), at most 2.5%
   PASS flat SS func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 17.3 and 20.9 ps; ...)
   PASS flat FF func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 135.4 and 1.0 ps; ...)
   PASS record: 354 cells added, no start cell or pin changed, 440 nets changed, each with its reason
   PASS record selftest: a moved start cell fails
   PASS clock read selftest: 200 ps of hold uncertainty fails
   PASS tables: every changed path class met at SS and FF in both modes
   PASS tables selftest: a negative hold slack fails
   PASS views: sce_top.lef equals release 1.1's
   PASS views: sce_top.sdc equals release 1.1's
   19 passed, 0 failed
   clear_done: fails on release 1.1 as expected: test clear_done, cycle 1057: DONE set at the first clk edge (1040) of a clear was lost, ...
   clear_parity: fails on release 1.1 as expected: test clear_parity, cycle 1081: PARITY set at the first clk edge (980) of a clear was lost, ...
   2 of 2 clear runs fail on release 1.1 as expected
   PASS chain on release 1.2
   PASS chain selftest: fails on release 1.1, BENCH FAIL test clear_done, cycle 1057: DONE set at the first clk edge (1040) of a clear was lost, ...

The last results are ``bench-r12``, ``bench-r12-on-r11`` and ``bench-r12-chain``. The run
went on to build the pin trace's bench and was ended there.

Releases 1.1 and 2.2 at the release commit
------------------------------------------

After the run, ``scripts/compare_builds.sh`` compared the clone's build with a build of
release 1.1 made from its commit ``1d6d8fd`` on this machine, and a second clean clone of
the same commit, which ran ``make grade-layout grade-eco22``, with release 2.2's release
build (run ``release-2.2``)::

   scripts/compare_builds.sh build <release 1.1 build>
   PASS builds: 48 files equal, 0 differ
   scripts/compare_builds.sh build/g1250 <release 2.2's build>/g1250
   PASS builds: 35 files equal, 0 differ

So at this commit the start of release 1.2 is release 1.1 as released, and the grade's
build, release 2.2's changed top included, equals release 2.2's.

Mutants
-------

The changed top's survivors are release 1.1's: ``lane_port.sv`` line 23 and, among the
control mutants, ``lane_probe.sv`` line 651. None falls in the changed files. The lane's
and the array's survivors are those of release 1.1 (record *Release 1.1*).

What was not run or stays open
------------------------------

- The hold margin of the clear into the sticky bits is +1.0 ps at FF, through the views
  and flat. The hold buffers in front of it are counts tuned over the layouts, not a
  repair stage on the routed database.
- The change adds 85 taps and 18 hold buffers beyond the plan's estimate of about 30
  gates, and the router moved 52 neighbours beside new wires and cells, where the target
  allowed a neighbour only for a new cell's pin access.
- The comparison copied the two reset bypass gates rather than matching them, so the
  sticky bits' and ``clear_seen``'s reset comes through the copies. The four-state reset
  check runs on the RTL, and equivalence on the layout; no check reads the layout's reset
  paths four-state.
- A PARITY event in a search of two probes, HEADER behind a queued block, and a beat of a
  discarded block that names a known kind were not run (design review, V12 rows).
- As in release 1.1: the SRAMs' typical-only views and the partitions' abstracts make the
  marked figures estimates.
- The release run's ``checks-r12`` did not reach the two pin traces,
  the review runs, the weight port's proof and the chain table's check; a release run
  must be made again, through its end, before release 1.2 is released.
- ``signoff/pending`` is empty, and no limit was found to misstate the requirements.
