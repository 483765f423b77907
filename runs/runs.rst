Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner
(SS, 0.63 V, 100 C) with the setup uncertainty of 27 ps and 5% derates; hold at the
fast corner. Placement figures use placement parasitics and ideal clocks. A dash
means the stage did not produce that figure. Records of the runs that decided
something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Utilization
     - Record
   * - trial-synthesis
     - abd7a4d
     - all
     - synthesis
     - -55.1 (estimate)
     - -1,664
     - -
     - -
     - -
     - -
     - ``trial-synthesis.rst``
   * - trial-placement
     - 6c2a77c
     - sce_lane
     - detailed placement
     - +46.7
     - 0
     - -
     - -
     - -
     - 59.7%
     - ``trial-placement.rst``
   * - trial-placement
     - 6c2a77c
     - sce_mac
     - detailed placement
     - -0.7
     - -0.7
     - -
     - -
     - -
     - 57.0%
     - ``trial-placement.rst``
   * - trial-placement
     - 6c2a77c
     - sce_top
     - global route
     - -32.5
     - -53.6
     - -
     - 28
     - -
     - 65.9%
     - ``trial-placement.rst``
   * - partitions-route
     - 418d900
     - sce_lane
     - sign-off
     - +22.8
     - 0
     - +8.4
     - 0
     - 0
     - 52.1% (54.9% routed)
     - ``partitions-route.rst``
   * - partitions-route
     - 418d900
     - sce_mac
     - sign-off
     - +34.8
     - 0
     - +8.1
     - 0
     - 0
     - 54.8% (57.6% routed)
     - ``partitions-route.rst``
   * - signoff-frozen
     - 259e60c
     - sce_lane
     - whole sign-off, PASS
     - +22.8
     - 0
     - +8.4
     - 0
     - 0
     - 52.1% (54.9% routed)
     - ``signoff-frozen.rst``
   * - signoff-frozen
     - 259e60c
     - sce_mac
     - whole sign-off, PASS
     - +34.8
     - 0
     - +8.1
     - 0
     - 0
     - 54.8% (57.6% routed)
     - ``signoff-frozen.rst``
   * - signoff-frozen
     - 259e60c
     - sce_top
     - whole sign-off, FAIL (crossings, IR)
     - +63.3
     - 0
     - +7.2
     - 0
     - 0
     - 68.0% of the strip
     - ``signoff-frozen.rst``
   * - signoff-closure, first attempt
     - efb6de1
     - all
     - whole sign-off PASS at each level; make checks FAIL (four-state reset check
       could not compile the new bypass cells)
     - +22.8, +34.8, +33.8
     - 0
     - +8.4, +8.1, +2.1
     - 0
     - 0
     - as below
     - ``signoff-closure.rst``
   * - signoff-closure
     - fc4bc7a
     - sce_lane
     - whole sign-off, PASS
     - +22.8
     - 0
     - +8.4
     - 0
     - 0
     - 52.1% (54.9% routed)
     - ``signoff-closure.rst``
   * - signoff-closure
     - fc4bc7a
     - sce_mac
     - whole sign-off, PASS
     - +34.8
     - 0
     - +8.1
     - 0
     - 0
     - 54.8% (57.6% routed)
     - ``signoff-closure.rst``
   * - signoff-closure
     - fc4bc7a
     - sce_top
     - whole sign-off, PASS
     - +33.8
     - 0
     - +2.1
     - 0
     - 0
     - 68.1% of the strip
     - ``signoff-closure.rst``
   * - eco-parity
     - 42bd2ba
     - sce_lane_eco
     - whole sign-off, PASS
     - +17.6
     - 0
     - +8.7
     - 0
     - 0
     - 52.1% at the floorplan (ECO)
     - ``eco-parity.rst``
   * - eco-parity
     - 42bd2ba
     - sce_top_eco
     - whole sign-off, PASS
     - +33.8
     - 0
     - +2.1
     - 0
     - 0
     - 68.1% of the strip
     - ``eco-parity.rst``
   * - release-1.0, stopped
     - e2fea32
     - all
     - stopped during the lane's sign-off, to release from fc777ec with the change's stages merged (byte-identical results)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.0.rst``
   * - release-1.0
     - fc777ec
     - all five and the checks
     - whole sign-off with the release bars, PASS at every level; make checks and checks-eco PASS
     - +22.8, +34.8, +33.8, +17.6, +33.8
     - 0
     - +8.4, +8.1, +2.1, +8.7, +2.1
     - 0
     - 0
     - as in signoff-closure and eco-parity
     - ``release-1.0.rst``
   * - topeco-mutants
     - f7ca21d
     - sce_top_eco
     - --only bench,mutants, PASS (survivors: the lanes' two known ones)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.0.rst``
   * - mac-mutants
     - d864e54
     - sce_mac
     - --only bench,mutants with the array's own bench, PASS (control 95%)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.0.rst``
   * - scan-cover-1.0
     - ff05899
     - sce_lane_eco
     - project scan check on release 1.0's changed lane, FAIL as intended (six flops on no chain)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco-scan.rst``
   * - eco-scan
     - 57281cc
     - sce_lane_eco
     - --only placement, frozen, routing, equiv, electrical, slack, clocks, goals, PASS
     - +17.3
     - 0
     - +8.7
     - 0
     - 0
     - 55.0% (ECO, final)
     - ``eco-scan.rst``
   * - eco-scan
     - 57281cc
     - sce_lane_eco
     - --only frozen against release 1.0's changed lane, PASS (6 resized, 21 nets)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco-scan.rst``
   * - eco-scan
     - 57281cc
     - sce_top_eco
     - --only frozen, slack, electrical, clocks, PASS
     - +33.8
     - 0
     - +2.1
     - -
     - -
     - -
     - ``eco-scan.rst``
   * - eco-scan
     - 57281cc
     - sce_lane_eco
     - whole sign-off, PASS
     - +17.3
     - 0
     - +8.7
     - 0
     - 0
     - 55.0% (ECO, final)
     - ``eco-scan.rst``
   * - eco-scan
     - 57281cc
     - sce_top_eco
     - whole sign-off, PASS; make checks-eco 5 of 5
     - +33.8
     - 0
     - +2.1
     - 0
     - 0
     - 68.1% of the strip
     - ``eco-scan.rst``
   * - mut623
     - 522f51c
     - sce_top
     - --only bench,mutants, PASS (control 95%, line 623 set aside)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.1.rst``
   * - release-1.1
     - 1d6d8fd
     - all
     - whole sign-off with the release bars, PASS at every level; make checks and checks-eco PASS
     - +22.8, +34.8, +33.8, +17.3, +33.8
     - 0
     - +8.4, +8.1, +2.1, +8.7, +2.1
     - 0
     - 0
     - as in signoff-closure and eco-scan
     - ``release-1.1.rst``
   * - read-1250
     - 6e4ff51
     - all
     - release 1.1's routed levels timed at 800 ps, --only slack
     - -71.7, -54.2, -55.2
     - -
     - +8.7, +8.1, +2.1
     - -
     - -
     - as in release-1.1
     - ``grade-1250-read.rst``
   * - grade-1250-icg1
     - 23cc71e (before the store gate setting)
     - sce_top (1,250 MHz grade)
     - --only slack,electrical, FAIL: the store clock gate's enable
     - -16.7
     - -20.6
     - +3.2
     - -
     - -
     - -
     - ``grade-1250.rst``
   * - grade-1250
     - 23cc71e
     - all (1,250 MHz grade)
     - whole sign-off, PASS at every level; make checks-1250 PASS
     - +21.6, +18.1, +9.2
     - 0
     - +8.2, +6.9, +6.9
     - 0
     - 0
     - 52.4%, 55.1% (floorplan)
     - ``grade-1250.rst``
   * - release-2.0
     - 1e48e64
     - all (1,250 MHz grade)
     - make signoff-1250 with the release bars from a clean clone, PASS at every level; checks-1250 PASS; release 1.1's build equal
     - +21.6, +18.1, +9.2
     - 0
     - +8.2, +6.9, +6.9
     - 0
     - 0
     - 52.4%, 55.1% (floorplan)
     - ``release-2.0.rst``
   * - power-read-2.0
     - 1e48e64 (build), c776fdc (read)
     - all (1,250 MHz grade)
     - sign-off's power check of release 2.0's levels, split by unit, kind and bank
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power-1250.rst``
   * - power-2.1-a
     - c776fdc with the first power patch
     - all (1,250 MHz grade)
     - final; --only slack,electrical,power: top fails hold by 2.8 ps at ``st_ready``; key-bank audit of the testbench fails
     - +22.5, +29.7, +7.4
     - 0
     - +7.4, +8.0, -2.8
     - 0
     - 0
     - 52.4%, 55.1% (floorplan)
     - ``power-1250.rst``
   * - power-2.1-b
     - c776fdc with the gate and buffer hooks
     - all (1,250 MHz grade)
     - final; --only slack,electrical,clocks,power: top fails hold by 1.4 ps at ``scan_in[10]``
     - +23.7, +26.8, +8.9
     - 0
     - +7.4, +6.9, -1.4
     - 0
     - 0
     - 52.4%, 55.1% (floorplan)
     - ``power-1250.rst``
   * - power-2.1-c
     - as power-2.1-b, RVT gates
     - sce_lane
     - final; --only slack,electrical,clocks,power
     - +22.9
     - 0
     - +5.9
     - 0
     - 0
     - 52.4% (floorplan)
     - ``power-1250.rst``
   * - power-2.1-d
     - aa6beda
     - all (1,250 MHz grade)
     - final; --only slack,electrical,clocks,power PASS at every level; flat timing PASS
     - +24.3, +26.8, +11.4
     - 0
     - +5.9, +6.9, +8.9
     - 0
     - 0
     - 52.5%, 55.1% (floorplan)
     - ``power-1250.rst``
   * - record-2.1
     - c8607be (figures committed as e7fee49)
     - all (1,250 MHz grade)
     - whole sign-off with --record at eight threads, PASS at every level
     - +24.3, +26.8, +11.4
     - 0
     - +5.9, +6.9, +8.9
     - 0
     - 0
     - 52.5%, 55.1% (floorplan)
     - ``release-2.1.rst``
   * - release-2.1
     - e7fee49
     - all (1,250 MHz grade)
     - make signoff-1250 with the release bars from a clean clone, PASS at every level, power 136.49 mW; checks-1250 PASS; release 1.1's build equal
     - +24.3, +26.8, +11.4
     - 0
     - +5.9, +6.9, +8.9
     - 0
     - 0
     - 52.5%, 55.1% (floorplan)
     - ``release-2.1.rst``
   * - slvt-read
     - 55f2312
     - sce_top (releases 2.0 and 2.1)
     - read of the final layouts' Vt by stage, unit and path
     - +9.2, +11.4
     - -
     - -
     - -
     - -
     - -
     - ``power-1250.rst``
   * - change-2.2
     - c5b2544 to e27c564
     - sce_top (release 2.2)
     - metal-only change; --only slack,electrical,frozen,equiv and others on nine trials
     - -25.5 to +11.2
     - -
     - -8.3 to +8.3
     - 0
     - 0 (router)
     - unchanged
     - ``eco-2.2.rst``
   * - record-2.2
     - 0dab8fd to e27c564 (figures committed as 13a5133)
     - sce_top_1250_eco
     - whole sign-off with --record at eight threads, PASS
     - +11.2
     - 0
     - +8.3
     - 0
     - 0
     - unchanged
     - ``eco-2.2.rst``
   * - release-2.2
     - 485fafe
     - all (1,250 MHz grade, release 2.2)
     - make signoff-1250 with the release bars from a clean clone, PASS at all four configurations, power 136.49 mW; checks-1250 PASS; releases 1.1 and 2.1 built equal
     - +24.3, +26.8, +11.4, +11.2
     - 0
     - +5.9, +6.9, +8.9, +8.3
     - 0
     - 0
     - 52.5%, 55.1% (floorplan)
     - ``release-2.2.rst``
   * - r12-first
     - beb0e75
     - sce_top (release 1.2, in progress)
     - first layout of the functional change; --only equiv,frozen,placement,routing,slack,clocks,electrical; FAIL (frozen clock_tree, slew, port buffers, hold, setup)
     - -5.3
     - -5.3
     - -112 (SS), -90.3 (FF)
     - 0
     - 0 (router); deck not run
     - unchanged
     - ``eco-1.2.rst``
   * - r12-sixth
     - 95a2999
     - sce_top (release 1.2, in progress)
     - sixth layout of the functional change; --only equiv,frozen,placement,slack,electrical,clocks,routing; all seven PASS, not signed off
     - +16.2
     - 0
     - +1.0
     - 0
     - 0 (router); deck not run
     - unchanged
     - ``eco-1.2.rst``
   * - r12-seventh
     - 3b2b912
     - sce_top (release 1.2, in progress)
     - supplies of the added cells connected; --only grid,equiv,slack; all three PASS, not signed off
     - +16.2
     - 0
     - +1.0
     - 0
     - not run
     - unchanged
     - ``eco-1.2.rst``
   * - r12-whole
     - d5a6784
     - sce_top (release 1.2, in progress)
     - whole sign-off of sce_top_eco2, FAIL: 27 passed; power, ir and levels could not read the lane's sign-off report, record has no row yet
     - +16.2
     - 0
     - +1.0
     - 0
     - 0 (deck)
     - unchanged
     - ``eco-1.2.rst``
   * - r12-record-1
     - f57b1b8
     - sce_top (release 1.2)
     - whole sign-off of sce_top_eco2 with --record, after sce_lane_eco's own run: FAIL, 29 passed; levels found no run of the array, whose power then came from Liberty alone (124.29 mW); the row was not kept
     - +16.2
     - 0
     - +1.0
     - 0
     - 0 (deck)
     - unchanged
     - ``eco-1.2.rst``
   * - r12-record-2
     - f57b1b8
     - sce_top (release 1.2)
     - whole sign-off of sce_top_eco2 with --record, after the array's whole run: SIGNOFF PASS, 30 passed, power 149.02 mW; its row is in ``signoff.csv``
     - +16.2
     - 0
     - +1.0
     - 0
     - 0 (deck)
     - unchanged
     - ``eco-1.2.rst``
   * - release-1.2
     - e1b3091
     - all six configurations (release 1.2)
     - make signoff --release from a clean clone, 8 threads: SIGNOFF PASS at sce_lane, sce_mac, sce_top, sce_lane_eco, sce_top_eco and sce_top_eco2; ended by the session's end during checks-r12, after bench-r12, bench-r12-on-r11 and bench-r12-chain
     - +16.2
     - 0
     - +1.0
     - 0
     - 0 (deck)
     - unchanged
     - ``release-1.2.rst``
   * - short-reset-before
     - 93f6356 (RTL)
     - RTL, both lines
     - simulator: short_reset_1 and short_reset_2 FAIL on release 1.2's RTL (22 and 14 failed assertions) and on release 2.2's
     - -
     - -
     - -
     - -
     - -
     - -
     - ``short-reset.rst``
   * - short-reset-after
     - dc5691c
     - RTL, both lines
     - simulator: both runs pass on release 1.2's and release 2.2's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``short-reset.rst``
   * - gap-1.2
     - 93f6356
     - sce_top_eco2
     - sign-off --only slack, then the delivery check with the SDC of 93f6356: pins in phase, AXI outputs miss hold; own insertion, crossings miss setup
     - -107.2 (AXI output hold, SS), -75.3 (axi_clk to clk setup)
     - -
     - -
     - -
     - -
     - unchanged
     - ``clock-delivery.rst``
   * - gap-2.2
     - 93f6356
     - sce_top_1250_eco
     - as gap-1.2
     - -85.9 (AXI output hold, SS), -72.4 (axi_clk to clk setup)
     - -
     - -
     - -
     - -
     - unchanged
     - ``clock-delivery.rst``
   * - r13-first
     - be393b2
     - sce_top_r13
     - final; sign-off --only slack,clocks,electrical PASS
     - +70.2
     - 0
     - +7.4
     - 0
     - -
     - 68.0%
     - ``clock-delivery.rst``
   * - r23-first
     - 1cd70df and the tree step of be393b2 at scale 1.065
     - sce_top_1250_r23
     - final; sign-off slack FAIL: hold at FF and TT, st_ready to u_drain.ready_seen
     - +10.5
     - 0
     - -3.6
     - 0
     - -
     - 68.1%
     - ``clock-delivery.rst``
   * - r23-second
     - as r23-first, routed hold margin 25 ps
     - sce_top_1250_r23
     - final; the flow's report: 101 setup ends fail, 3,154 more buffers; not signed off
     - -60.7 (flow)
     - -3,193 (flow)
     - +27.3 (flow)
     - 0
     - -
     - 68.3%
     - ``clock-delivery.rst``
   * - r23-third
     - as r23-first, input paths 25 ps where setup keeps 60 ps
     - sce_top_1250_r23
     - final; sign-off --only slack,clocks,electrical PASS
     - +10.5
     - 0
     - +0.4
     - 0
     - -
     - 68.1%
     - ``clock-delivery.rst``
   * - r23-fourth
     - as r23-third, setup keeps 40 ps
     - sce_top_1250_r23
     - final; sign-off --only slack,clocks,electrical PASS; axi_clk 22 ps late
     - +10.5
     - 0
     - +3.4
     - 0
     - -
     - 68.1%
     - ``clock-delivery.rst``
   * - r23-fifth
     - be393b2
     - sce_top_1250_r23
     - final; sign-off --only slack,clocks,electrical PASS, delivery check PASS
     - +11.4
     - 0
     - +2.5
     - 0
     - -
     - 68.1%
     - ``clock-delivery.rst``
   * - mac-1.3
     - dc5691c
     - sce_mac
     - whole sign-off PASS, 29 checks
     - +34.8
     - 0
     - +8.1
     - 0
     - 0 (deck)
     - unchanged
     - ``clock-delivery.rst``
   * - lane-1.3
     - dc5691c
     - sce_lane
     - whole sign-off PASS, 29 checks
     - +22.8
     - 0
     - +8.4
     - 0
     - 0 (deck)
     - unchanged
     - ``clock-delivery.rst``
   * - mac-2.3
     - dc5691c
     - sce_mac_1250
     - whole sign-off PASS, 29 checks
     - +26.8
     - 0
     - +6.9
     - 0
     - 0 (deck)
     - unchanged
     - ``clock-delivery.rst``
   * - lane-2.3
     - dc5691c
     - sce_lane_1250
     - whole sign-off PASS, 29 checks
     - +24.3
     - 0
     - +5.9
     - 0
     - 0 (deck)
     - unchanged
     - ``clock-delivery.rst``
   * - lane-eco-1.3
     - dc5691c
     - sce_lane_eco
     - whole sign-off PASS, 30 checks
     - +17.3
     - 0
     - +8.7
     - 0
     - 0 (deck)
     - unchanged
     - ``clock-delivery.rst``
   * - r13-record
     - e6a55a9
     - sce_top_r13
     - whole sign-off --record: SIGNOFF PASS, 29 checks; engine 148.78 mW
     - +70.2
     - 0
     - +7.4
     - 0
     - 0 (deck)
     - 68.0%
     - ``clock-delivery.rst``
   * - r23-record
     - 187b3ee
     - sce_top_1250_r23
     - whole sign-off --record: SIGNOFF PASS, 29 checks, power goal met; engine 136.64 mW
     - +11.4
     - 0
     - +2.5
     - 0
     - 0 (deck)
     - 68.1%
     - ``clock-delivery.rst``
   * - checks-1.3
     - bdec1cf
     - release 1.3
     - each check of make checks-r13, one by one: 16 of 16 pass; flat setup +17.3, hold +3.6 ps; IR 1.74% VDD, 1.66% VSS
     - +17.3 (flat)
     - 0
     - +3.6 (flat)
     - -
     - -
     - -
     - ``clock-delivery.rst``
   * - checks-2.3
     - bdec1cf
     - release 2.3
     - each check of make checks-r23, one by one: 16 of 16 pass; flat setup +6.9, hold +6.9 ps; IR 1.82% VDD, 1.56% VSS
     - +6.9 (flat)
     - 0
     - +6.9 (flat)
     - -
     - -
     - -
     - ``clock-delivery.rst``
   * - release-1.3
     - bdec1cf
     - release 1.3, four configurations
     - make signoff --release from a clean clone, 8 threads: SIGNOFF PASS at sce_lane, sce_mac, sce_lane_eco and sce_top_r13; checks-r13 16 of 16; exit 0
     - +70.2
     - 0
     - +7.4
     - 0
     - 0 (deck)
     - 68.0%
     - ``release-1.3.rst``
   * - release-2.3
     - c8b2164
     - release 2.3, three configurations
     - make signoff-1250 --release from a clean clone, 8 threads: SIGNOFF PASS at sce_lane_1250, sce_mac_1250 and sce_top_1250_r23; checks-r23 15 of 16, check-pins-1250 failed on a missing input
     - +11.4
     - 0
     - +2.5
     - 0
     - 0 (deck)
     - 68.1%
     - ``release-1.3.rst``
   * - release-2.3-pins
     - 16bbd63
     - release 2.3
     - make check-pins-1250 in the release run's clone, after the mend: builds the 1,125 MHz lane and release 1.3's top, then PASS (lane 591 pins, array 238, top 325, 0 differences; self-test fails on a moved pin)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.3.rst``
   * - release-2.3-whole
     - de26c92
     - release 2.3, three configurations
     - make signoff-1250 --release from a clean clone, 8 threads: SIGNOFF PASS at sce_lane_1250, sce_mac_1250 and sce_top_1250_r23; checks-r23 16 of 16; exit 0
     - +11.4
     - 0
     - +2.5
     - 0
     - 0 (deck)
     - 68.1%
     - ``release-1.3.rst``
