Bojnurd-SCE budgets
===================

The lanes and the multiply array are hardened apart from the top, so every path that
crosses a partition edge is timed in two halves: the partition times its own part
against its port delays, and the top times the rest against the partition's timing
view. This note derives the port delays of both partitions, the budget of the remote
request path, the clock insertion limits that keep the halves consistent, and the
split of the IR-drop limit between the levels.

All figures are at the slow corner (SS, 0.63 V, 100 C). The period is 889 ps, setup
uncertainty is 27 ps and hold uncertainty 8 ps, and every cell and net is derated by
5% early and late (10% on the SRAM macros, which have a typical view only). The SDC
files are in ps and fF.

Port budgets
------------

Every partition port is registered on both sides, so a crossing path runs from a
register in one level, through that level's pin and the top's wiring, into a register
of the other level. The inside part and the outside part must add up to one period.
Port delays count from the mean clock arrival at the level's own registers (the
``at_mean_arrival`` reference), so clock insertion does not enter the budget itself.

We sized the inside parts from the synthesized partitions and the outside parts from
the floorplan, where a crossbar or arbiter register stands at most about 200 um from
any partition pin:

- A partition output leaves its port register through an output buffer: clock to
  output about 60 ps, buffer and a short wire to the south edge about 40 ps. Inside
  we keep 35% (311 ps), which leaves 578 ps for the top's wire, its skid or arbiter
  logic and the capture register.
- A partition input goes through an input buffer and at most an enable or skid mux
  into its register, about 150 to 250 ps with setup and uncertainty. Inside we keep
  40% (356 ps), and the top has 533 ps from its register to the pin.
- The lane's ``req_in_*`` pins feed the fence compare before the request register:
  32 parallel 27-bit compares, the window select and the entry limit. Synthesized
  without wires this path is about 430 ps from the pin, so the lane keeps 65%
  (578 ps) and the top has 311 ps. That covers the crossbar register (about 60 ps)
  and 200 um of buffered wire (about 100 ps) with room for the route to the farthest
  lane.

================ =================================== ============= ============
Level            Ports                               Input delay   Output delay
================ =================================== ============= ============
``sce_lane``     ``req_in_valid``, ``req_in_data``   311 ps (35%)
``sce_lane``     every other input                   533 ps (60%)
``sce_lane``     every output                                      578 ps (65%)
``sce_mac``      every input                         533 ps (60%)
``sce_mac``      every output                                      578 ps (65%)
================ =================================== ============= ============

The minimum delays are 0 on every port, so hold at a partition edge is met inside the
partition for any top register that launches at the mean clock arrival. The
partition's ``rst_n`` is the top's synchronized core reset, a plain synchronous input
with the 533 ps budget: inside the partition it fans out to every register with a
reset, and 356 ps covers a buffer tree of five levels. In shift mode both clocks run
at 10 ns and every port has 4 ns on each side.

The top's own ports take the specification's budgets: AXI4-Lite and ``irq`` at 50% of
``axi_clk`` (889 ps), the scratchpad channels at 578 ps. The test ports are static in
functional mode, since the tester drives them only in shift, so they have 10% of
``clk`` outside there (89 ps), and scan chain 11 counts from ``axi_clk`` (178 ps).

Remote request path
-------------------

An uncontended remote request that ends after one probe passes nine registers (see
the plan, section Remote request latency). Each step is a register-to-register path
of one cycle, so the latency in cycles is set by the register count and the budgets
only have to close each step. Four steps cross a partition edge:

==== ==================================================== ==============================
Edge Step                                                 Budget
==== ==================================================== ==============================
2    requester's ``req_out`` register to crossbar         lane 311 ps, top 578 ps
3    crossbar register to owner's request register        top 311 ps, lane 578 ps
8    owner's ``rsp_out`` register to crossbar             lane 311 ps, top 578 ps
9    crossbar register to requester's ``rsp_in`` register top 533 ps, lane 356 ps
==== ==================================================== ==============================

Edges 4 to 7 stay inside the owner lane: the grant into K0 or K1, the probe loop of
two cycles beside the key banks, and the F0 read into the response port register.
The probe loop has the bank's 218 ps clock to output, derated to 240 ps, in its first
cycle, and the 27-bit compare, next-probe select and grant in its second.

Clock insertion
---------------

Because each level's budgets count from its own mean arrival, the halves of a
crossing path add up to the period only if a partition's registers see the clock when
the top's registers do. Sign-off also holds the registers on port paths to within
30 ps of their level's mean arrival. We therefore set these limits at the slow
corner:

==================================================== =========================
Quantity                                             Limit
==================================================== =========================
insertion from a partition's ``clk`` pin to its      200 ps
registers
insertion from the top's ``clk`` port to the top's   320 ps
registers
top's arrival at a partition's ``clk`` pin plus that equal to the top's mean,
partition's insertion                                within 30 ps
arrival of any port register against its level's     30 ps
mean
mean arrival at the top's ``axi_clk`` registers      equal to the mean of
                                                     ``clk``'s, within 10 ps
==================================================== =========================

The 5% derate applies to the part of the tree that two registers do not share. On a
crossing path that is about the partition's own 200 ps and 100 ps of the top's
branch, so each crossing loses about 30 ps of setup and 30 ps of hold to derates,
which the 35% and 40% inside parts absorb.

The top's two clocks reach its registers through trees of their own, and the chip
delivers both pins early by one insertion, with their rising edges in phase within
20 ps (integration notes, Clocks and timing). Each port counts its budget from its own
clock's mean arrival, so the two means must agree. The ``axi_clk`` tree alone reaches
its 70 registers in about 65 ps at the slow corner, against about 270 ps for ``clk``,
which the partitions set, so delay stages in front of its root make up the difference.
Paths between the two clocks carry the 20 ps of phase on top of the clock uncertainty,
47 ps for setup and 28 ps for hold, and they lose the 5% derate on both trees, about
28 ps each way at the slow corner. The paths from ``axi_clk`` into the core had been
timed with ``axi_clk`` about 200 ps early, which the hold buffers on them then made up;
in trees that are balanced they need none.

The scratchpad port leaves 311 ps inside the top. An input needs its buffer and a
short wire (about 50 ps), setup (about 20 ps), the 27 ps uncertainty, up to 30 ps of
offset from the mean arrival and 5% of the top's insertion against the mean-arrival
reference, about 16 ps at 320 ps: 143 ps in all. The slowest output is ``ld_ready``,
the ready register gated by the synchronized core reset: clock to output, the
synchronizer's test bypass, the AND gate and the output buffer take about 190 ps
without wires, and with uncertainty, offset and derate about 263 ps. The 320 ps limit
on the top's insertion therefore keeps about 48 ps of the port's 311 ps, and every
further 100 ps of insertion would cost 5 ps more. The core reset synchronizer and the
gates of ``ld_ready`` and ``st_valid`` must stay beside the south pins, off the reset's
buffer tree.

IR drop
-------

The specification allows 2.5% static drop on each rail, and the drops of the levels
add where a partition's supply pins meet the top's grid. We give the top 1.5% for its
M7 to M9 mesh and the strip, measured from the bumps to the partitions' M6 pins and to
its own cells, and each partition 1.0% from its M6 pins to its cells and macros. At
0.63 V that is 9.5 mV and 6.3 mV, 15.8 mV in the worst lane. The limit files of the
levels hold these shares.

Sign-off judges the drop at the typical corner (0.7 V), where the shares are 10.5 mV
and 7.0 mV. The floorplan document derives the top's mesh from the current that each
level draws.

Estimates
---------

Three inputs of the figures above are estimates, and every figure that rests on them
is marked as one in the run records and in the README:

- ``fakeram_256x64`` (the lane's four banks) and ``fakeram7_64x256`` (the array's two
  weight banks) have one typical view only, which stands in at the slow and the fast
  corner. The 10% derate on these macros (in place of 5%) stands for the difference
  between the typical view and a slow or fast one. On a path that starts at a bank,
  such as the probe loop, it is 22 ps of the 218 ps clock-to-output at setup, and the
  same at hold. A slow view more than 10% slower than the typical one would take the
  excess out of the lane's setup slack (22.8 ps in run ``signoff-frozen``), and a fast
  view more than 10% faster out of the hold slack on paths from a bank.
- The banks' power is the typical view's, so the partitions' power and the IR-drop
  figures that follow from it are estimates too.
- The top is timed through the partitions' abstracts, whose Liberty views are written
  from each partition's routed layout, one corner a session. Paths inside a partition
  are left out of the top's slack. Flat timing of the whole hierarchy
  (``make check-flat``) stands in for them and is recorded beside each sign-off run.

The 1,250 MHz grade
-------------------

At 800 ps the same rules hold: every partition port is registered on both sides, the
halves of a crossing add up to one period, and port delays count from the mean clock
arrival. The scratchpad port keeps 578 ps outside, since the arbiter and its route do
not move, so the top has 222 ps inside. We set the grade's partition budgets from the
first read of release 1.1 at 800 ps (run ``read-1250``) and the grade's first
partition layouts:

- The top's side of the request crossing (edge 3) took 274 ps in release 1.1, from
  the crossbar register's clock pin to the lane's pin, with the crossbar registers
  clocked about 20 ps after the lanes' mean. The lane's fence stage, synthesized at
  800 ps, needs about 500 ps. The split is 280 ps outside and 520 ps inside, which
  leaves the lane about 20 ps and asks the top to gain about 15 ps on its side.
- Every other partition input keeps 60% outside (480 ps) and every output 65%
  (520 ps). In the grade's first lane the outputs kept at least 57 ps of that.

================ =================================== ============= ============
Level            Ports                               Input delay   Output delay
================ =================================== ============= ============
``sce_lane``     ``req_in_valid``, ``req_in_data``   280 ps (35%)
``sce_lane``     every other input                   480 ps (60%)
``sce_lane``     every output                                      520 ps (65%)
``sce_mac``      every input                         480 ps (60%)
``sce_mac``      every output                                      520 ps (65%)
``sce_top``      AXI4-Lite and ``irq``               800 ps (50%)  800 ps (50%)
``sce_top``      ``ld_*``, ``st_*``                  578 ps        578 ps
``sce_top``      test ports (functional mode)        80 ps (10%)   80 ps (10%)
``sce_top``      ``scan_in[11]``, ``scan_out[11]``   160 ps (10%)  160 ps (10%)
================ =================================== ============= ============

The remote request's four crossing edges at 800 ps:

==== ==================================================== ==============================
Edge Step                                                 Budget
==== ==================================================== ==============================
2    requester's ``req_out`` register to crossbar         lane 280 ps, top 520 ps
3    crossbar register to owner's request register        top 280 ps, lane 520 ps
8    owner's ``rsp_out`` register to crossbar             lane 280 ps, top 520 ps
9    crossbar register to requester's ``rsp_in`` register top 480 ps, lane 320 ps
==== ==================================================== ==============================

The scratchpad port's 222 ps inside must hold 27 ps of uncertainty, up to 30 ps of
offset from the mean arrival and about 16 ps of derate on the top's insertion, which
leaves about 150 ps for the cells and wires. A plain input with its buffer, a short
wire and setup takes about 70 ps. ``st_ready`` drives one clock gate beside its pin,
but the gate's enable setup is about 60 ps in the kit's slow view, and the gate's clock
pin sits one or two buffers ahead of the store flops, so the gate is placed beside the
pin with its enable's OR gate, and the path is read at each layout. An output leaves a
register beside its pin through the reset gate and the output buffer, about 120 ps
from the clock with short wires. The reset gate's other input comes from the core
reset synchronizer beside the pins, through its test bypass, about 140 ps with SLVT
cells. The test ports keep 10% outside in functional mode, as in the 1,125 MHz design.
The reset input's bound is 400 ps (half a period), as before.

Power of the grade
^^^^^^^^^^^^^^^^^^

The engine's power is the sum of four lanes, the array and the top's own cells, each
from its own sign-off run on the workload at the typical corner, and must stay at or
below 149.0 mW, the 1,125 MHz engine's envelope. The macros' fixed figures (2.45 mW
for each lane macro, 3.34 mW for each weight bank, 45.88 mW in all) and leakage
(2.55 mW in release 2.0) are outside any lever. Each level's budget keeps about
0.2 mW for the new gates' and buffers' own power and layout noise, 1.2 mW in all.

============ ============== ============== ============== ===================================
Level        Release 2.0    Saving         Budget 2.1     Lever
============ ============== ============== ============== ===================================
``sce_lane`` 32.34 mW       6.29 mW        26.3 mW        clock gates at the two feature banks
``sce_mac``  27.86 mW       3.80 mW        24.3 mW        clock gates at the two weight banks
``sce_top``  8.98 mW        none           9.2 mW         none; spare cells added
engine       166.21 mW      29.0 mW        138.7 mW       limit 149.0 mW
============ ============== ============== ============== ===================================

The lane's saving is the feature banks' idle clock-pin power, 3.36 mW times the share
of idle cycles (87.8% and 99.3%). The key banks stay on the free clock (plan, section
"Power recovery"). The budgets leave 10.3 mW, and the levers held in reserve about
12 mW more.
