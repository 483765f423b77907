Scan step of the parity change
==============================

Release 1.0 left the parity change's six new registers off the scan chains: the four
probe spare flops that hold ``issue_failed`` and ``compare_failed`` of both banks, and
the two ``u_gather.center_paired`` flops. The scan step makes them scan flops and
stitches them into the lane's chains, as further stages of ``make eco`` on the parity
step's final database (floorplan document, ECO scan step). The parity step's
stages and results are unchanged. Runs ``eco-scan``: ``--only`` runs and the whole
runs of ``sce_lane_eco`` and ``sce_top_eco`` on the sign-off inputs of commit
``57281cc``, four threads, the whole runs with ``--record``.

What changed
------------

- The stage ``eco-scan_stitch`` (``flow/scripts/eco_scan_stitch.tcl``) finds every
  flop in use with no scan input. It found exactly the six, all ``DFFHQNx1`` in LVT,
  and rebuilt each as ``SDFHx1`` in LVT in its own place, with SE on the ``scan_en``
  branch of the flop after it.
- Each went into the chain link with the least detour. All six landed on chain 1,
  which grew from 2,577 to 2,583 flops. The four spares stand side by side in one
  row and follow each other, between ``u_probe.context_address[4][5]`` and
  ``u_probe.read_data[1][50]`` (20.5 um more wire for the group). The two gather flops
  sit between ``u_gather.u_hits.g_ring.store[8][18]`` and ``store[2][18]`` (3.0 um
  more in all). Chain 0 is unchanged.
- Legalization left all six where they were. 21 nets were routed again, and setup and
  hold repair had nothing to do (``0 cells new or changed by repair``).

Chains of the changed lane, from the scan check on each final netlist:

======= ============================== ==============================
Chain   Release 1.0                    With the scan step
======= ============================== ==============================
0       2,578 flops, true              2,578 flops, true
1       2,577 flops, inverted          2,583 flops, inverted
off     6 registers and 4 unused       4 unused spares
        spares
======= ============================== ==============================

Figures
-------

Sign-off of the changed lane, against the frozen lane's routed database for both
steps together, and against release 1.0's changed lane for the scan step alone (a
scratch configuration that differs from ``signoff/sce_lane_eco.toml`` only in its
``[frozen]`` start, ``--only frozen``):

================================ ================== ================== =============
Figure                           Release 1.0        Both steps         Scan step
                                 (release-1.0)      (eco-scan)         alone
================================ ================== ================== =============
Setup slack, func SS (ps)        +17.6 (est.)       +17.3 (est.)       -
Hold slack, func FF (ps)         +8.7 (est.)        +8.7 (est.)        -
Setup slack, shift SS (ps)       +5,446             +5,446             -
Hold slack, shift FF (ps)        +8.7               +8.7               -
Static IR drop, worst rail       0.71%              0.71%              -
Power (mW)                       29.04 (est.)       29.04 (est.)       -
Cells added                      89                 89                 0
Cells removed                    24                 24                 0
Cells resized                    16                 20                 6
Cells moved                      1                  1                  0
Nets routed again                613                618                21
Clock tree changes               0                  0                  0
================================ ================== ================== =============

The mux in front of D costs each of the six about 14 ps of setup, and adds hold.
Worst paths at the six, from the router's timing of each final database with the
flow's constraints and extracted parasitics (ps, release 1.0 / scan step):

========================= ============== ============== ============== ==============
Register                  Setup to D, SS Hold to D, FF  Hold to SI, FF Setup from, SS
========================= ============== ============== ============== ==============
``spare_probe_flop_0``    216.9 / 201.9  24.2 / 35.0    - / 11.8       171.7 / 162.3
``spare_probe_flop_1``    248.0 / 234.7  25.9 / 37.0    - / 37.0       282.7 / 279.6
``spare_probe_flop_2``    328.1 / 314.0  43.7 / 52.8    - / 31.5       746.4 / 721.0
``spare_probe_flop_3``    315.5 / 300.7  38.9 / 47.2    - / 23.1       742.2 / 716.4
``center_paired[0]``      104.1 / 90.4   34.4 / 38.4    - / 12.1       206.4 / 205.0
``center_paired[1]``      108.4 / 94.7   41.0 / 44.8    - / 30.6       215.6 / 214.1
========================= ============== ============== ============== ==============

The lane's worst setup path is elsewhere and moved from +17.6 to +17.3 ps.

Checks
------

- The scan check now also requires every flop of a level's own netlist on a chain,
  apart from the listed exclusions. Run once on release 1.0's changed lane, it failed
  and named the six::

     PASS scan_shift sce_lane: 2 of 2 chains shift, 5155 flops
     FAIL scan_cover sce_lane: 5165 flops, 5155 on chains, 4 excluded (unused spare flops 4);
       6 flops on no chain: spare_probe_flop_0 (DFFHQNx1_ASAP7_75t_L), spare_probe_flop_1
       (DFFHQNx1_ASAP7_75t_L), spare_probe_flop_2 (DFFHQNx1_ASAP7_75t_L), spare_probe_flop_3
       (DFFHQNx1_ASAP7_75t_L), u_gather.center_paired[0]$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_L),
       u_gather.center_paired[1]$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_L)

- On the lane with the scan step, and at the top over it::

     PASS scan_cover sce_lane: 5165 flops, 5161 on chains, 4 excluded (unused spare flops 4)
     PASS scan_shift sce_top: 12 of 12 chains shift, 29054 flops
     PASS scan_cover sce_top: 3305 flops, 3301 on chains, 4 excluded (reset synchronizer stages 4)

  The list's entry for ``spare_probe_*`` now excludes nothing, since all four probe
  spares are in use, and the check prints a warning for it.
- The whole sign-off run of ``sce_lane_eco`` gave SIGNOFF PASS (29 passed), with
  equivalence to the patched synthesis at ``scan_en = 0`` and the same three mutant
  survivors as in release 1.0 (90%, control 100%). The equivalence checker's proof of
  the final netlist against the patched RTL (``make eco``) gave EQUIVALENT.
- Rebuilt from this tree in a folder of its own, release 1.0's changed lane (DEF,
  netlist, SPEF, SDC, change list, LEF and the three Liberty views) equals the release
  1.0 build byte for byte. Its GDS differs only in the dates of its library and cell
  records.

- The whole sign-off run of ``sce_top_eco``, the frozen top over the lane with the
  scan step, gave SIGNOFF PASS (30 passed) with setup +33.8 ps and hold +2.1 ps
  through the views, as in release 1.0. Its mutant check kept the lanes' two known
  survivors (``lane_port.sv`` line 23, ``lane_probe.sv`` line 651) and read 96.7%
  (control 95%). Release 1.0 read 93.3% there, before the bench caught the
  ``sce_csr.sv`` survivor.
- ``make checks-eco`` passed all five checks: scan shift through every chain with the
  six in place (29,054 flops at the top, every flop of each level on a chain but the
  listed exclusions), the four-state reset check, the summed IR drop (2.01% VDD, 1.96%
  VSS) and flat timing at SS and FF in both modes (SS func setup +17.3 ps, FF func
  hold +6.5 ps). ``make bench`` (12 of 12), ``make eco-bench`` (13 of 13) and ``make
  mac-bench`` (3 of 3) passed.

Nothing failed on the way.
