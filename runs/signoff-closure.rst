Closure of the frozen design
============================

The whole sign-off of the frozen design (run ``signoff-frozen``) left the top with two
failing classes, ``crossings`` and ``ir``, and the project's summed IR check over its
limit. Both were fixed at their cause, judged with ``--only`` runs on the routed top,
and then every level was rebuilt from a clean checkout and signed off in one
``make signoff SIGNOFF_FLAGS=--record`` (run ``signoff-closure``, commit ``fc4bc7a``,
four threads, ``build/`` empty at the start). The figures below are that run's, from
``runs/signoff.csv``, the runs' reports and ``make checks``.

=============================== =============== =============== ==================
Figure                          sce_lane        sce_mac         sce_top
=============================== =============== =============== ==================
Verdict                         SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup slack, func SS (ps)       +22.8 (est.)    +34.8 (est.)    +33.8 (views)
Hold slack, FF (ps)             +8.4 (est.)     +8.1 (est.)     +2.1 (views)
Power (mW)                      28.98 (est.)    24.73 (est.)    148.7 (all, est.)
Static IR drop, worst rail      0.71%           0.64%           1.30% VDD, 1.35% VSS
Synthesized cells               17,857          18,001          11,148
Mutants killed (control)        90.0% (100%)    93.3% (90%)     96.7% (95%)
DRC, LVS, routing               pass            pass            pass
=============================== =============== =============== ==================

All levels together hold 100,547 cells and 18 SRAM macros.

"est." marks figures that rest on the SRAMs' typical-only views, and "views" the
top's slack through the partitions' abstracts (see the budgets document,
Estimates). The top's hold slack is on ``scan_in[10]`` into the load port's first
scan flop at the fast corner, an input whose minimum external delay is 0.

The project's checks on the same build:

=========================== ===============================================================
Check                       Result
=========================== ===============================================================
Scan shift                  every chain shifts: 2 + 2 at the partitions, 12 at the top
                            (29,030 flops); the self-test's broken chain fails
Four-state reset            1,120 handshake output samples known after both resets
Layout targets              utilization 52.1% and 54.8% at the floorplan, die 415.152 x
                            222.21 um (1.87), channels 10.8 um, SLVT 3.7, 8.4, 4.7%
Summed IR drop              2.01% VDD (top 1.30 + lane 0.71), 1.96% VSS (top 1.35 +
                            array 0.61), at most 2.5%
Flat timing, SS func        setup +22.9 ps, hold +20.9 ps
Flat timing, SS shift       setup +781.5 ps, hold +21.1 ps
Flat timing, FF func        setup +135.6 ps, hold +6.5 ps
Flat timing, FF shift       setup +895.1 ps, hold +8.4 ps
=========================== ===============================================================

Reset crossing
--------------

Before (run ``signoff-frozen``)::

   fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop, ... and 221 more

Synthesis had built the test bypass of each reset synchronizer
(``test_mode ? rst_pin_n : synced_n``) as an AO222 with the consensus term
``rst_pin_n & synced_n``. That term gives the raw pin an arc to every core register
and partition reset pin that case analysis of ``test_mode = 0`` does not cut. The
wrapper now instantiates an inverter and an AO22 of the kit, so the pin's only arc
passes through the leg that ``test_mode`` enables. The setup false path through the
bypass output, whose reason was that consensus term, left the functional SDC. The
remaining reset exceptions (the 444 ps bound from each pin to its first stage, and no
hold check on an asynchronous input) keep their reasons.

After: ``--only crossings,timing`` on the rebuilt top passed crossings (the pending row
was then removed) with setup +59.7 ps and hold +8.1 ps, and the closure run passes
crossings. The bench's reset runs (each reset alone in mid-traffic, and an access in
the first cycle after it) pass with models of both cells.

Static IR drop
--------------

Before (run ``signoff-frozen``)::

   fail drop/VDD: 2.2609 % (at most 1.5), 15.8 mV at u_lane0 (40.608, 137.517)
   fail drop/VSS: 2.2889 % (at most 1.5), 16 mV at u_lane0 (40.608, 137.133)

The current maps of that run showed the lane's 41.8 mA entering through 186 M6-M7
via arrays on six M7 straps, with no via array above 3.6 mA and no M6 or M7 segment
near the worst point above 0.6 mA, so neither the via arrays nor the M7 straps held
most of the drop. The remaining path is the M8 and M9 mesh between the bumps. At
0.401 ohm per square and 1.6 um (the deck allows 2 um at most), straps at 20 and
25 um act as a sheet of about 5.6 ohm, which spreads each bump's 8.8 mA with about
10 mV of drop. The floorplan document derives a pitch of at most 6.9 um from the
top's 10.5 mV share, and both layers now run at 6 um. Each bump's 16 um pad lands on
every strap of its net beneath it, as on the chip. The bump map itself is unchanged.

An ``--only ir`` run on the rebuilt top (with the partitions' powers set from their
own runs, since an ``--only`` run of the top found no whole partition runs) read
1.30% and 1.35%, worst at the clock's root buffer in the strip. The lanes' centres
dropped from 2.26% to 1.03%. The closure run reads the same figures.

=============================== ==================== ====================
Figure                          signoff-frozen       signoff-closure
=============================== ==================== ====================
Top drop, VDD                   2.26%                1.30%
Top drop, VSS                   2.29%                1.35%
Summed drop, VDD                2.97%                2.01%
Summed drop, VSS                2.90%                1.96%
Top setup, func SS              +63.3 ps             +33.8 ps
Top hold, FF                    +7.2 ps              +2.1 ps
=============================== ==================== ====================

The top's setup and hold margins shrank with the new grid and the new bypass. The
clock's mean arrival at the top's registers rose from 266 to 276 ps at the slow
corner (skew 14 ps, 4.6 ps at the port registers), so the scan input ports' hold and
the paths from ``st_ready`` lost margin. Both still pass, and flat timing keeps at least 6.5 ps of hold and
22.9 ps of setup.

What failed on the way
----------------------

- The first clean run of this closure (from commit ``efb6de1``) passed the three
  whole sign-off runs with the same figures, but ``make checks`` failed the four-state
  reset check: its file list lacked the models of the two new bypass cells, so the
  simulator stopped at ``no module ... named INVx1_ASAP7_75t_R``. The list now names
  them, and the run above was made after that fix.
- An ``--only ir`` run of the top without whole partition runs counts the partitions
  as drawing no current (1.43%, worst at the clock root). The trial runs read the
  partitions' powers as fixed figures from a scratch configuration that was not
  committed. The committed configuration leaves sign-off to read them from the
  partitions' own whole runs.

Weaknesses
----------

The mutant bars pass at every level. Five survivors remain in the sign-off runs, and
none can be killed from the top's pins:

- ``lane_port.sv`` line 23 (``!out_valid`` stuck) only delays a pair by a cycle when
  the tap port stalls. The bench's bound lane checks catch it (a beat waiting in the
  skid behind an empty port register), but sign-off's bench sees only the pins.
- ``lane_probe.sv`` line 211 (a stored search bit of context 18) moves a waiting
  search's lower bound and adds probes without changing any answer. The bound
  probe-count check catches it (11,942 key-bank reads against 11,813 in wall).
- ``lane_gather.sv`` line 85 (``center_active[oldest]`` stuck at 1) and
  ``lane_probe.sv`` line 624 (a context's park condition) change no output: a
  center's count is non-zero only while it is active, and no context waits on both
  banks at once. ``lane_probe.sv`` line 623 only lets a context's stored address
  change while F0 is idle (the address pin of a RAM that is not enabled), which
  sign-off sets aside.

This list covers the lanes' survivors only. The multiply array's run had four more
(two in ``mac_weights.sv`` and two in ``mac_requant.sv``), which were left out here and
are taken up in the release 1.0 record.
