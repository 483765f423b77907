Key-bank parity as an ECO
=========================

The late change adds even parity to every key entry and checks it on every probe
read (plan, Late change: key-bank parity). It was taken on the frozen lane's routed
database from run ``signoff-closure``, as the scripted stages of ``make eco``
(floorplan document, ECO plan), and signed off by ``signoff/sce_lane_eco.toml`` and
``signoff/sce_top_eco.toml`` (run ``eco-parity``, from the files of commit ``42bd2ba``, four threads,
``--record``; later commits changed only documents, run records and the hand-off
target).

What changed
------------

- RTL (``eco/parity.patch``): the writer's parity bit, two 64-input check trees in the
  probe engine, the failure registers ``issue_failed`` and ``compare_failed`` per
  bank, the response turned into a miss, ``spare_flag`` driven by ``parity_error``,
  and in the gather a zero pair for a center whose searches all missed.
- Bench (``eco/parity_tb.patch``, ``eco/parity_model.patch``): bench run
  ``test=parity`` with random initial SRAM contents and partly filled last fence
  windows (design review R2-1), one corrupted key bit in K0 and then in K1 (DR-9),
  the parity of every key write of a full 992-voxel tile, and STATUS.PARITY under
  W1C, ``irq`` and each reset alone. The reference model learns which entries fail
  their check.
- Layout: 89 cells added (87 from the change, 2 hold buffers), 24 removed (17 spare
  ties and 7 unread gates), 16 resized, 1 moved by 0.1 um, and 613 nets routed
  again. 160 spare XOR2 gates and the probe group's four spare flops were used.

Figures
-------

================================ =================== ===================
Figure                           Frozen lane         Changed lane
================================ =================== ===================
Verdict                          SIGNOFF PASS        SIGNOFF PASS
Setup slack, func SS (ps)        +22.8 (est.)        +17.6 (est.)
Hold slack, FF (ps)              +8.4 (est.)         +8.7 (est.)
Static IR drop, worst rail       0.71%               0.71%
Power (mW)                       28.98 (est.)        29.04 (est.)
Cells added / moved              -                   89 / 1
Nets routed again                -                   613
Equivalence with its RTL         pass                pass
================================ =================== ===================

Both whole runs give SIGNOFF PASS. ``sce_top_eco`` reads the changed lane's views
and its own layout as frozen, and its ``levels`` check found the changed lane's
whole run passing on the same GDS and RTL.

================================ =================== ===================
Top figure                       Frozen top          Over the changed lane
================================ =================== ===================
Verdict                          SIGNOFF PASS        SIGNOFF PASS
Setup slack, func SS (ps)        +33.8 (views)       +33.8 (views)
Hold slack, FF (ps)              +2.1 (views)        +2.1 (views)
Static IR drop, worst rail       1.35%               1.35%
Power, all levels (mW)           148.7 (est.)        149.0 (est.)
Mutants killed (control)         96.7% (95%)         93.3% (95%)
All levels, placed cells         100,547             101,739
================================ =================== ===================

The project's checks on the changed lane (``make checks-eco``):

=========================== ===============================================================
Check                       Result
=========================== ===============================================================
Scan shift                  the lane's 2 chains and the top's 12 shift (29,030 flops)
Four-state reset            1,120 handshake output samples known, on the patched RTL
Summed IR drop              2.01% VDD (top 1.30 + changed lane 0.71), 1.96% VSS (top 1.35 +
                            array 0.61)
Flat timing, SS func        setup +17.6 ps, hold +20.9 ps
Flat timing, SS shift       setup +781.5 ps, hold +20.8 ps
Flat timing, FF func        setup +136.2 ps, hold +6.5 ps
Flat timing, FF shift       setup +895.1 ps, hold +8.4 ps
=========================== ===============================================================

The worst flat setup path moved into the changed lane (+17.6 ps against +22.9 ps on
the frozen design), as the lane's own slack did.

What failed on the way
----------------------

- The first bench of the change showed a hole in the patch: a center whose own parent
  entry fails its check and that has no other neighbour sent no pair, and the
  multiply array answered with the previous center's sums (``3b00220329070907``
  against the model's ``22061c091b0b060f``). The gather now sends one zero pair for
  such a center, and the parity run passes.
- The first rebuild of the parity trees on spare gates dropped an inversion where a
  tree had an odd number of full adders. The equivalence check of the changed
  netlist against the patched RTL failed on it (``u_k0.u_macro.wd_in[63]``); each
  tree now keeps one of its own synthesized cells at its output.
- Hold repair first padded 644 buffers onto endpoints that already met the margin;
  repairing only missed endpoints added 2. Setup then came out at -0.7 ps once
  routed, and repair now aims 10 ps past the limit.
- The netlist update used ``NOR2xp33`` cells, which the flow bars; the stages now
  pass the flow's list of barred cells.
- Sign-off refuses a ``[frozen]`` start that equals the final layout byte for byte,
  which the top's own layout does, since only its view of the lane changes. The top's
  ``[frozen]`` table therefore compares ports, netlist and clock tree against the
  frozen top's netlist.

Weaknesses
----------

- Six new registers are on no scan chain: the four spare flops now in use and the two
  ``center_paired`` flops. The chains are kept as frozen, so these registers are not
  observable by scan.
- The parity check ignores a probe at or above the entry count, but no probe reaches
  such an entry in this RTL, so removing that guard changes no result and no test can
  tell.
- ``stat_spare`` pulses once per failing search, not once per failing read; only the
  sticky STATUS.PARITY bit is visible at the top, so the count is not checked.
