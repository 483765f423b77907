The 1,250 MHz grade
===================

The grade is the engine at 800 ps with the key-bank parity in its RTL, in the outlines,
pins and partition places of release 1.1 (plan, The 1,250 MHz grade). Runs
``grade-1250``: the layouts in ``build/g1250`` from commit ``23cc71e`` on, the whole
sign-off runs of ``make signoff-1250 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` at
commit ``23cc71e``, eight threads. The first read of release 1.1 at 800 ps is in its
own record (*First read of release 1.1 at 800 ps*).

Closure steps
-------------

========================================= ============ ============ ============ =========
Step                                      Lane         Array        Top          Run
========================================= ============ ============ ============ =========
release 1.1 at 800 ps (first read)        -71.7 ps     -54.2 ps     -55.2 ps     read-1250
synthesis at 800 ps, 1,125 MHz settings   +16.7 ps     +10.4 ps     -            grade-1250
spares by unit on the chains              +21.6 ps     +18.1 ps     -            grade-1250
top, port cells at the pins, ICGx1 RVT    -            -            -16.7 ps     grade-1250
store gate as ICGx4 SLVT                  -            -            +9.2 ps      grade-1250
whole sign-off                            +21.6 ps     +18.1 ps     +9.2 ps      grade-1250
========================================= ============ ============ ============ =========

Setup slack at SS from sign-off, ``--only slack,electrical`` runs between layouts.

- The partitions closed without an RTL change. Synthesis given 800 ps builds the
  gather's tap select, the sequencer's request and the array's requantization
  differently, and repair then needed few SLVT cells: the lane met at the clock tree
  (+7.8 ps, placement estimate) and after routing with 3.2% SLVT cells.
- With the spares in place, which change placement, the lane kept +21.6 ps and the
  array +18.1 ps.
- The top's first layout read the port's two handshake outputs within 2 ps and the
  store clock gate's enable 9 to 22 ps short at the clock tree. Once the registers,
  the reset gates and the gate stood beside their pins, the outputs met (+40 ps in
  the final layout), but the gate's enable still missed by 16.7 ps at sign-off: its clock pin sits about
  109 ps ahead of the registers' mean arrival and the RVT ``ICGx1`` needs 63 ps of
  setup. The SLVT ``ICGx4`` needs 37 ps and drives the store flops' tree from one
  cell, and the path then met.

What failed on the way
----------------------

- A first draft of the port gave the pins' reset gates a synchronizer of their own.
  Its assertion can resolve a cycle after the core's, which would leave ``ld_ready``
  high in the core's first reset cycle (review GR-2), so the grade keeps one
  synchronizer for the core and the pins.
- The store gate in RVT missed at the top, as above.
- Of eight mutants made by hand in the port's new lines and run through the locked
  bench, two survive: ``store_take`` as ``st_ready`` alone, which a store sink that
  waits for ``st_valid`` would show, and ``ready_seen`` held at 1, which needs a stall
  of the end beat. Both are listed as weaknesses. These were run on the draft with two
  synchronizers, whose store logic is the final one.

Whole sign-off
--------------

All three configurations gave SIGNOFF PASS, and ``make checks-1250`` passed.

================================ ============== ============== ==============
Figure                           ``sce_lane``   ``sce_mac``    ``sce_top``
================================ ============== ============== ==============
setup slack, SS                  +21.6 ps       +18.1 ps       +9.2 ps
hold slack                       +8.2 ps        +6.9 ps        +6.9 ps
SLVT share of cells              4.1%           13.5%          15.1%
static IR drop, worst rail       0.67%          0.61%          1.17%
mutants, all / control           90% / 100%     93.3% / 95%    96.7% / 95%
cycles per voxel                 20.66          20.66          20.66
================================ ============== ============== ==============

- The top's worst setup path is ``ld_data[75]`` into its pin register, and its worst
  hold path ``ld_data[61]`` into its pin register. Flat timing across both levels with
  extracted parasitics: SS functional setup +3.1 ps (the same ``ld_data`` inputs) and
  hold +17.7 ps; SS shift +779.1 ps and +25.6 ps; FF functional +84.5 ps and
  +6.9 ps; FF shift +894.4 ps and +7.9 ps.
- The hold margin at ``scan_in[10]``, +2.1 ps in release 1.1, was read again with
  OpenSTA on sign-off's fast-corner netlist and parasitics of the grade's top: the
  chain's first flop is now ``u_load_port.u_fifo.g_ring.store[3][3]``, and its hold
  from the pin is +13.3 ps in the functional mode and +14.0 ps in shift (release 1.1,
  read the same way: +2.5 ps).
- The top's worst drop moved from the clock root (1.35% in release 1.1) to the edge of
  lane 0, at 1.15% VDD and 1.17% VSS, with the root straps in place. Summed with the
  lane's own, 1.82% on each rail against 2.5%.
- Scan: every flop on a chain but the top's four synchronizer stages; lane chains
  2,595 and 2,594 flops, array 2,567 and 2,567, top 3,234 and 67. The four-state reset
  check passed, and so did the pin check against release 1.1 (591 lane pins, 238
  array pins, 325 top pins, the five partition places) and the port trace.
- Mutant survivors: at the lane ``lane_port.sv`` line 23, ``lane_gather.sv`` line 87
  and ``lane_probe.sv`` line 213; at the array ``mac_requant.sv`` lines 164 and 166 and
  ``mac_weights.sv`` line 69; at the top ``lane_port.sv`` line 23 and ``lane_probe.sv``
  line 651. Sign-off set aside the array's mutant 98 and the top's mutant 94
  (``lane_probe.sv`` line 650) by rule.

Power and leakage
-----------------

Sign-off's power runs at the typical corner on the workload run, with the SRAMs'
typical views, so these figures are estimates.

=============================== ================= ================= =========
Level                           Release 1.1       Grade             Change
=============================== ================= ================= =========
lane, total                     29.04 mW          32.34 mW          +11.4%
lane, leakage                   0.548 mW          0.550 mW          +0.3%
multiply array, total           24.73 mW          27.86 mW          +12.7%
multiply array, leakage         0.300 mW          0.312 mW          +4.2%
top's own cells, leakage        0.025 mW          0.042 mW          +68%
engine, total                   148.96 mW         166.21 mW         +11.6%
=============================== ================= ================= =========

The clock costs 11.1% by itself. The rest is the SLVT cells: the array went from 8.4%
to 13.5% SLVT and the top from 4.7% to 15.1%, while the lane rose only from 3.7% to 4.1%
of a netlist mapped for 800 ps. Leakage is 2.55 mW of the engine's 166.21 mW at the
typical corner (1.5%, 1.7% of a lane); at SS it is about seven times larger. (This
sentence said "below 1%" until the power read of release 2.1 corrected it.)

Pictures
--------

.. image:: img/sce_top_1250_route.png
   :width: 600

The grade's routed top: the four lanes and the array in their places over the strip,
die 415.152 x 222.21 um.

.. image:: img/sce_lane_1250_route.png
   :width: 300

The grade's routed lane, 70.848 x 166.59 um.
