Release 2.2 in metal
====================

Release 2.2 mends the STATUS event lost under a clear and adds the parity stop in the
grade's top, with the spare cells that release 2.1 placed there and no change to any
base layer (plan, Release 2.2: a metal-only change of the grade's top). The change is
the scripted stage ``make grade-eco22`` on release 2.1's final top. Runs
``change-2.2``: ``--only`` runs of ``sce_top_1250_eco`` on each trial layout, eight
threads, and the whole run ``record-2.2`` on the inputs of the commit that records it,
with ``--record``.

What changed
------------

- RTL (``grade/rtl_eco22.patch``): ``ctrl[3]`` and its read-back, ``clear_seen`` with
  the clear applied once, the load channel's enable from ``ctrl[0]``, ``ctrl[3]`` and
  PARITY, and ID 0x5CE0_0101. Synthesis keeps ``w_data[3]`` now, since bit 3 of the
  write data is read.
- Bench (``grade/eco22_tb.patch``): the register test as the specification now reads
  it and six runs of the clear and the stop. Sign-off's twelfth run chains the parity
  run with the six, since a sign-off bench takes twelve runs at most.
- Layout: 3 spare flops and 27 spare gates, 30 cells, take the new logic. Every cell
  stays where it was, with its master, and 62 nets change.

Cells used
----------

Each new register is stored true, so its spare flop's QN gives the complement, and
each flop keeps its clock, scan input and scan enable on the chain it was stitched to.
Places are the cells' centres in um.

============================== ============ ================ ==================================
Spare                          Group        Place            Function
============================== ============ ================ ==================================
spare_u_csr_flop_0             u_csr        (1.86, 26.86)    ``u_csr.w_data[3]``, true
spare_u_csr_flop_1             u_csr        (2.46, 27.14)    ``u_csr.ctrl[3]``, true
spare_u_status_flop_0          u_status     (149.23, 27.14)  ``u_status.clear_seen``, true
spare_u_csr_inv_3              u_csr        (5.26, 24.70)    ``s_axi_wdata[3]`` at the port
spare_u_csr_ao22_4             u_csr        (6.88, 24.70)    ``w_data[3]`` next state, inverted
spare_u_csr_inv_8              u_csr        (7.26, 25.79)    ``w_data[3]`` next state
spare_u_csr_ao22_9             u_csr        (7.59, 25.79)    write data bit 3, inverted
spare_u_csr_nor2_2             u_csr        (4.10, 24.98)    write data bit 3 out of reset
spare_u_csr_nor2_7             u_csr        (4.00, 25.79)    ``ctrl[3]`` held
spare_u_csr_nand2_1            u_csr        (4.43, 24.70)    ``ctrl[3]`` loaded, inverted
spare_u_csr_nand2_6            u_csr        (2.00, 25.79)    ``ctrl[3]`` loaded
spare_u_csr_xor2_0             u_csr        (1.57, 24.70)    ``ctrl[3]`` next state
spare_u_csr_xor2_5             u_csr        (1.51, 25.79)    read data bit 0 with ID
spare_u_request_nand2_1        u_request    (137.54, 39.28)  DONE or OVERFLOW cleared
spare_u_request_nand2_6        u_request    (138.02, 39.83)  ORDER or HEADER cleared
spare_u_status_nor2_2          u_status     (152.82, 24.98)  no clear of bits 0 to 3
spare_u_status_nand2_1         u_status     (149.69, 24.98)  some bit cleared
spare_u_status_nand2_6         u_status     (150.07, 25.79)  a clear applied, inverted
spare_u_status_nor2_7          u_status     (151.85, 25.79)  ``clear_seen`` next state
spare_u_status_inv_3           u_status     (153.87, 24.98)  ``clear_seen`` hold delay
spare_u_request_inv_3          u_request    (140.10, 39.02)  ``clear_seen`` hold delay
spare_u_status_inv_8           u_status     (156.47, 25.79)  ``clear_seen``, true
spare_u_request_ao22_4         u_request    (143.34, 39.02)  clear of DONE, inverted
spare_u_load_port_ao22_4       u_load_port  (172.23, 10.66)  clear of OVERFLOW, inverted
spare_u_load_port_ao22_9       u_load_port  (172.40, 11.74)  clear of ORDER, inverted
spare_u_loader_ao22_4          u_loader     (176.18, 29.02)  clear of HEADER, inverted
spare_u_loader_ao22_9          u_loader     (173.91, 30.64)  clear of PARITY, inverted
spare_u_request_ao22_9         u_request    (143.67, 40.37)  load channel enable
spare_u_request_inv_8          u_request    (140.97, 40.37)  ``ctrl[3]`` for the read-back
spare_u_status_ao22_4          u_status     (155.60, 24.98)  read data bit 3 with CTRL
============================== ============ ================ ==================================

Cuts
----

==================================== ======= =============== =====================================================
Pin                                  From    To              Why
==================================== ======= =============== =====================================================
``u_csr.s_axi_rdata[0]$_DFFE_PP_/D`` _05589_ eco_rdata0_next ID bit 0
``hold6320/A``                       net4582 eco_load_enable branch of ``ctrl_enable`` to the load port and loader
``rebuffer2249/A``                   net7756 eco_load_enable past the branch's two hold buffers
``_13478_/A3`` (sticky bit 0)        net6245 eco_clear0_n    clear of DONE
``_13480_/B3`` (sticky bit 1)        net7750 eco_clear1_n    clear of OVERFLOW
``_13482_/B3`` (sticky bit 2)        net7754 eco_clear2_n    clear of ORDER
``_13539_/B3`` (sticky bit 3)        net2898 eco_clear3_n    clear of HEADER
``_13541_/B3`` (sticky bit 4)        net6268 eco_clear4_n    clear of PARITY
``rebuffer5474/A``                   _05598_ eco_read_data3  read data bit 3 into the repeaters of TILES bit 3
``_13393_/A1`` (read data bit 3)     net2396 net5475         TILES select, now the repeaters' sum
==================================== ======= =============== =====================================================

``ctrl_enable`` leaves the register file at ``net4582``, which keeps ``ctrl[0]``'s
read-back, and its first buffer there is ``hold6320``. ``hold6320`` and ``hold8014``
are hold buffers for ``ctrl[0]``'s path from ``axi_clk``. The new gate's wires now
delay that path by more than they did (hold +79.6 ps at FF), and PARITY's path from
``clk`` cannot afford their 84 ps, so ``rebuffer2249`` takes the gate's output too and
the pair drives nothing. The spare inputs left their tie nets, and the ties stay.

Nets and masks
--------------

The record below is written by ``make eco22-record`` (``scripts/eco22_record.py``),
which compares the changed DEF with release 2.1's final DEF and must fail on a DEF
with one cell moved. A changed net of the start loses its whole wire and is routed
anew, so its old layers count as changed too. The new nets are held to M2 to M4, and
the two of PARITY's path to M2 to M7. Every other net's wire was fixed for the router.

::

    components 97664 in the start, 0 added, 0 removed, 0 changed
    pins       327 in the start, 0 added, 0 removed, 0 changed
    nets       62 changed
    mask list  M2(61) M3(59) M4(37) M5(15) M6(11) M7(9) VIA12(61) VIA23(59) VIA34(37)
               VIA45(15) VIA56(11) VIA67(9)

The mask list of the chip's revision is M2 to M7 and V1 to V6 (VIA12 to VIA67), with
the count of changed nets on each. M1 and M8, M9 do not change. The 27 new nets add
879 um of wire, the longest four of the five clears, 110 to 128 um from the
groups of spares back to the sticky bits. The whole table, net by net with its wire by layer,
is in the hand-off beside the database.

Timing of the changed paths
---------------------------

Worst slack of each path class that the change makes or alters, through the
partitions' views, setup at SS and hold at FF in the functional mode, from the
sign-off runs' netlists and parasitics of release 2.1 (``record-2.1``) and release 2.2
(``record-2.2``), written by ``make eco22-paths``. "no path" is a class that release
2.1 does not have.

=================== ============== ============== ============== ==============
Path class          Setup 2.1 (ps) Setup 2.2      Hold 2.1 (ps)  Hold 2.2
=================== ============== ============== ============== ==============
PARITY to loader    no path        +11.2          no path        +196.1
ENABLE to loader    +235.5         +157.4         +50.8          +79.6
PARITY_STOP to      no path        +153.2         no path        +83.1
loader
clear to sticky bit +346.7         +123.6         +54.2          +110.2
clear to            no path        +136.0         no path        +31.4
``clear_seen``
``clear_seen`` to   no path        +12.2          no path        +162.8
sticky bit
TILES bit 3 to read +213.8         +169.0         +235.7         +247.7
PARITY_STOP to read no path        +1,017.0       no path        +207.2
address to read     +381.0         +217.9         +68.2          +63.2
bit 0
write data to new   no path        +587.6         no path        +8.3
registers
new registers to    no path        +1,289.0       no path        +62.7
``ctrl[3]``
=================== ============== ============== ============== ==============

PARITY's path to the loader is the worst setup path of the changed top, level with the
load port's ``ld_data`` inputs (+11.5 ps), and ``clear_seen``'s path to the sticky bits
the next. The shift mode and the flat timing of the whole hierarchy are in the
release record.

What failed on the way
----------------------

======== ============================================ ==========================================
Trial    Result                                       Cause and fix
======== ============================================ ==========================================
1        setup -17.6 ps (PARITY to loader), hold      Two NOR2 for the stop and the enable, and
         -8.3 ps (clear to ``clear_seen``)            the hold buffers on the branch. The clears
                                                      reach ``clear_seen`` 140 ps before its
                                                      clock at FF: an inverter pair in front.
2        two neighbours' wires moved, tie nets        Every other net's wire fixed for the
         unrouted                                     router, and the tie nets counted.
3        five DRC faults at the request group's       Two nets cannot reach the pins of one
         first AO22, then at the loader's             pair there: that gate takes a clear,
                                                      whose pairs share a net.
4        slew 385 ps at ``ctrl[3]``'s QN, setup       ``ctrl[3]`` runs to one place only; the
         -97 ps at read data bit 3                    read-back sum enters the head of the
                                                      repeaters of TILES bit 3.
5        setup -25.5 ps (PARITY to loader)            One AO22 for the enable.
6        a loop through the enable                    ``ctrl[0]`` was taken below the branch,
                                                      now from above it.
7        equivalence: 151 registers                   ``w_data[3]``'s hold term read the bit's
                                                      own register as the enable; A1 is the
                                                      enable. The spares then paired by
                                                      function.
8        setup -0.7 ps (PARITY to loader)             The branch's hold pair bypassed, and
                                                      PARITY's two nets on M2 to M7: +11.2 ps.
9        design: 18 bench runs, at most 12            The six runs chained into the parity run.
======== ============================================ ==========================================

Picture
-------

``img/sce_top_2.2_change.png`` shows the changed top from x 0 to 185 um and y 0 to
48 um with only the 62 changed nets drawn over the cells: the register file at the
left edge, the sticky bits and read multiplexer near 30 to 70 um, and the groups of
spares used between 137 and 180 um (``make eco22-image``, run ``record-2.2``).

Open
----

- The mask list holds M5 to M7 and their vias because a changed net of the start is
  routed anew as a whole. Keeping its old wire and adding the branch alone would have
  left fewer layers; the router's incremental mode does not keep it.
- ``hold6320`` and ``hold8014`` stay on the enable net with their output open, and
  ``w_data[3]``'s write data input holds +8.3 ps at FF, from a port with no input
  buffer of its own beyond the spare inverter.
- PARITY's path to the loader has +11.2 ps at SS, the least of the changed paths.
