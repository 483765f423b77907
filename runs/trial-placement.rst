Trial placement of every level
==============================

The first layout of each level on its designed floorplan, through detailed placement,
with scan flops swapped in after the floorplan and chains stitched after global
placement. The netlists are those of the trial synthesis with 16 search contexts and
the multiply array before its requantizer change (a frozen copy, since the RTL moved
during the run). The top was placed on the placed partitions' abstracts and then
globally routed to read the strip's congestion. Flow of commit ``6c2a77c``.

=========== =================== ========== ============= ============ ==============
Level       Outline um          Cells      Utilization   WNS / TNS ps Overflow
=========== =================== ========== ============= ============ ==============
sce_lane    70.848 x 145.26     18,800     59.7%         +46.7 / 0    -
sce_mac     78.192 x 149.85     18,579     57.0%         -0.7 / -0.7  -
sce_top     415.152 x 205.2     15,315     65.9%         -32.5 / -53.6 28 (strip)
=========== =================== ========== ============= ============ ==============

Every level is within 5% of the period (44 ps). The lane's worst path is the fence
stage, from ``req_in_data`` through the 32 fence compares into the request register:

.. code-block:: text

   u_probe.request_group[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  838.39  791.70   46.69 (MET)
   u_probe.request_last$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  838.63  791.20   47.43 (MET)
   req_out_data[5] (output)              284.00  229.19   54.81 (MET)

Probe loop (DR-6). The two-cycle loop has +156.8 ps on its grant half (compare,
next-probe select and bank grant into the key-bank address) and +548.5 ps on its read
half. Of the 1,468 probe-engine cells, 1,465 land in the central channel, 809 of them
between K0 and K1, and 688 of the 975 fence-stage cells land at the south end by the
request pins, with no placement region. Regions that held the fence to the south, or
the engine between the key banks, cost 40 to 70 ps, so the lane is placed without
them (the floorplan document has the table).

Strip (DR-5). The top's global route found 28 congested gcell edges, each one track
over, all in the strip under the multiply array, where the crossbar, arbiter and pool
sit. Beside the multiply array about 1,060 wires cross the strip, using 37% of M4 and
35% of M6 there, under the plan's 60%:

.. code-block:: text

   cut               layer     nets   tracks    use
   west of MAC          M4      387     1057    37%
   west of MAC          M6      279      793    35%
   east of MAC          M4      437     1057    41%
   east of MAC          M6      262      793    33%

The top's worst paths were the partitions' scan outputs, timed at half the period in
the functional mode while they cross about 400 um from lanes 2 and 3 to the west edge.
All crossbar paths met.

Decisions taken from this run:

- The lane at 59.7% is over its 52% target. The outline grows to about 70.8 x 166.6 um
  and the multiply array's to about 78.2 x 155.3 um (55%), which makes the top about
  415 x 220 um.
- The top's placement density is 0.45 (the floorplan document has the comparison).

Not run here: clock trees, hold, routing, IR drop. The scan ports' functional-mode
budget at the top is still open.

.. image:: img/sce_top_place.png
   :width: 600
