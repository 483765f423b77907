Partitions routed and signed off as far as the layout goes
==========================================================

Both partitions were taken from their netlists (after the RTL fixes of commit
``c7064db``) through clock tree, routing and GDS with the flow of commit ``418d900``,
then through a whole sign-off run each. Outlines come from 52% (lane) and 55% (multiply
array) utilization at the floorplan.

Per stage, setup at the slow corner and hold at the fast corner, in ps:

=================== ======== ======= =========== ============ ======== ===========
Lane                Cells    Util.   Setup WNS   Hold WNS     Overflow Insertion
=================== ======== ======= =========== ============ ======== ===========
floorplan           -        52.1%   -           -            -        -
placement           19,770   53.7%   +30.0       -7.4 (ideal) -        -
clock tree          20,672   54.5%   +22.5       +8.0         -        159 to 178
global route        21,171   54.9%   +14.6       +8.7         0        160 to 179
final               21,171   54.9%   +15.9       +7.6         0        152 to 170
=================== ======== ======= =========== ============ ======== ===========

=================== ======== ======= =========== ============ ======== ===========
Multiply array      Cells    Util.   Setup WNS   Hold WNS     Overflow Insertion
=================== ======== ======= =========== ============ ======== ===========
floorplan           -        54.8%   -           -            -        -
placement           19,174   55.7%   +4.1        -9.5 (ideal) -        -
clock tree          21,129   57.2%   +19.6       +8.0         -        179 to 194
global route        21,670   57.6%   +20.0       +8.7         0        182 to 207
final               21,670   57.6%   +27.5       +7.6         0        169 to 186
=================== ======== ======= =========== ============ ======== ===========

The router left no violation in either. The first global routes overflowed (lane 349
tracks, array 33,818) with the banks abutting; 0.48 um between the stacked banks
cleared both.

Sign-off (``build/signoff_lane``, ``build/signoff_mac``), figures as the command gave
them:

=================== =============== ===============
Figure              sce_lane        sce_mac
=================== =============== ===============
setup slack         +22.8 ps        +34.8 ps
hold slack          +8.4 ps         +8.1 ps
clock latency       157 ps          173 ps
port-register skew  6.8 ps          9.3 ps
IR drop             0.71%           0.64%
verdict             FAIL            FAIL
=================== =============== ===============

Timing, routing, DRC, LVS, clocks, electrical, power and IR passed at both levels. The
worst setup path of the lane is the fence stage:

.. code-block:: text

   Startpoint: req_in_data[12] (input port clocked by clk)
   Endpoint: u_probe.request_last$_DFFE_PP_
                                           0.0228   slack (MET)

What failed, and what followed:

- ``gatesim`` at both levels: assertions in the RTL fired at time 0 in the netlist runs
  that start from random state or all ones, before any reset had acted. The bench now
  turns assertions off until the first reset is released, and takes no store beat
  before reset has acted.
- ``mutants`` at the lane: 25 of 30 caught against a bar of 26; better tests are being
  written for the survivors.
- ``structure`` at the array: bit 7 of each result channel is constant 0 after ReLU;
  it is now listed as an allowed constant output with that reason.
- ``record``: no row in ``runs/signoff.csv`` yet; it is recorded with the next whole
  runs.

Decisions: clock buffers in SLVT with ``-max_skew 25`` (an LVT tree gave 260 to 290 ps
of insertion, over the 200 ps limit of the budgets), a hold margin of 8 ps (20 ps took
over 4,000 hold buffers on the scan paths), and ``scan_en`` left free in the flow's
SDC so that shift paths get hold repair.

.. image:: img/sce_lane_route.png
   :width: 200

.. image:: img/sce_mac_route.png
   :width: 200
