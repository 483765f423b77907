Whole sign-off of the frozen design
===================================

The three levels were rebuilt from commit ``259e60c`` (RTL as frozen at ``c7064db``)
to their final views, and each went through a whole sign-off run in both modes at every
corner, one run at a time with four threads and ``--record``. The figures below are the
command's own, from ``runs/signoff.csv`` and each run's report.

============================ =============== =============== ==================
Figure                       sce_lane        sce_mac         sce_top
============================ =============== =============== ==================
Verdict                      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL
Setup slack, func SS (ps)    +22.8           +34.8           +63.3
Hold slack, FF (ps)          +8.4            +8.1            +7.2
Power (mW)                   28.98           24.73           148.5 (all levels)
Static IR drop               pass            pass            2.26% VDD, 2.29% VSS
DRC, LVS                     pass            pass            pass
Mutants killed               27 of 30        pass            96.7% (90% control)
============================ =============== =============== ==================

The top read the partitions through their routed Liberty views, one corner per view,
so its slack is a view-based figure. Its clock reaches the top's registers at 266 ps
(SS) on average, with 12 ps of skew and 4.5 ps of skew at the port registers.

Failing classes of the top
--------------------------

- ``structure``: the constant AXI response codes and 26 data and strobe bits that no
  register field reads were not listed. They are now listed with their reasons, and a
  separate run (``--only structure,crossings``) passes structure.
- ``crossings``: the array's eight sign bits, constant after ReLU, have no clock arc in
  its view and were read as asynchronous. They are listed as static. The reset class
  still fails:

  ::

     fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop, ... and 221 more

  Synthesis built the test bypass of each reset synchronizer as an AO222 with the
  consensus term (pin and synchronized output), so an arc from the raw pin reaches
  every core register even with ``test_mode`` held at 0. The logic equals the
  synchronized reset, but the structure is what the check reads. A plain two-input
  mux cell in the wrapper is the fix, and it needs a new synthesis and layout of the
  top. It is open.
- ``ir``: the worst drop lies at ``u_lane0`` over the lane's M6 pins:

  ::

     fail drop/VDD: 2.2609 % (at most 1.5), 15.8 mV at u_lane0 (40.608, 137.517)
     fail drop/VSS: 2.2889 % (at most 1.5), 16 mV at u_lane0 (40.608, 137.133)

  Added to the partitions' own drop, the project's IR check reads 2.97% (VDD) and 2.90%
  (VSS) against 2.5%. The top's M7 straps over the partitions carry the partitions'
  current down from M9, and they need to be denser or wider. It is open.

Not run
-------

No rerun of the whole top sign-off followed the configuration change, because a run
takes about 75 minutes here (DRC 60 of them). The lane and array runs were made
before the latest testbench commits.

Weaknesses
----------

Mutants that the bench does not kill, from the runs' notes, still need better tests:
``lane_port.sv`` line 23 (``!out_valid`` stuck, in the gather's tap ``port_free``),
``lane_gather.sv`` line 85 (``center_active[oldest]`` stuck at 1) and ``lane_probe.sv``
line 211 (a stored search bit of context 18 inverted) in the lane's run, and
``lane_probe.sv`` lines 623 and 624 (a context's hit flag and park condition) in the
top's run.
