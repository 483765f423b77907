First read of release 1.1 at 800 ps
===================================

Before any change for the 1,250 MHz grade, we timed release 1.1's routed levels under
the grade's constraints: the changed lane of both parity steps, the multiply array and
the top over their views. Run ``read-1250``: sign-off ``--only slack`` on the grade's
configurations with ``-D`` pointing the build folders at release 1.1's layouts (commit
``6e4ff51``, four threads), then ``scripts/timing_paths.tcl`` on sign-off's own
netlists and parasitics of each corner and ``scripts/timing_classes.py`` over the
failing endpoints. The port budgets were release 1.1's, scaled to 800 ps: 280 ps
outside for the lane's request inputs, 480 ps for the other inputs of both
partitions and 520 ps for their outputs, and the top's as its limits give them.

================ ============ ============ ======================
Level            Setup, SS    Hold, FF     Failing endpoints, SS
================ ============ ============ ======================
sce_lane         -71.7 ps     +8.7 ps      324
sce_mac          -54.2 ps     +8.1 ps      359
sce_top          -55.2 ps     +2.1 ps      133
================ ============ ============ ======================

No hold check fails at either corner, and the shift mode (10 ns) is untouched.

By class
--------

============ ==================== ====== ========== ====================================================
Level        Class                Ends   Worst ps   Worst path
============ ==================== ====== ========== ====================================================
sce_lane     gather               112    -71.7      ``u_gather.oldest`` to ``u_gather.u_tap.out_data[21]``
sce_lane     sequencer            4      -61.7      ``u_sequencer.step_y[0]`` to ``u_request.out_data[36]``
sce_lane     writer               3      -44.9      ``u_writer.entry_key[25]`` to ``entry_count[8]``
sce_lane     probe loop           171    -44.0      ``u_probe.wait_response[0]`` to ``u_response.out_data[69]``
sce_lane     fence stage          7      -35.2      ``req_in_data[12]`` to ``u_probe.request_last``
sce_lane     probe to result      2      -16.7      ``u_probe.read_data[1][8]`` to ``u_result.outstanding[0]``
sce_lane     reset                25     -14.6      ``rst_n`` to ``u_probe.wait_probe[6]``
sce_lane     other inputs         1      -2.5       ``req_out_ready`` to ``u_sequencer.u_request``
sce_lane     parity check         0      met        no failing endpoint
sce_lane     SRAM reads           0      met        no failing endpoint
sce_mac      array datapath       359    -54.2      ``u_requant.biased_multiplier[5]`` to ``scaled_partial[1][22]``
sce_mac      SRAM reads           0      met        no failing endpoint
sce_top      ``st_ready``         99     -55.0      ``st_ready`` to ``u_drain.u_store.out_data[42]``
sce_top      load path            8      -45.6      ``u_load_port.u_fifo.read_ptr[0]`` to ``u_loader.tile_order``
sce_top      scratchpad outputs   2      -31.4      core reset synchronizer to ``ld_ready`` (``st_valid`` -1.6)
sce_top      crossings            22     -29.2      ``u_xbar.u_request.out_data[10]`` to ``u_lane0/req_in_data[10]``
sce_top      pool to lane write   2      -6.0       ``u_pool.u_input.store[73]`` to ``u_lane_write.wr_data[20]``
sce_top      AXI                  0      met        no failing endpoint at 1,600 ps
============ ==================== ====== ========== ====================================================

What the read shows
-------------------

- The lane is 72 ps short, as expected, but its worst class is the gather's tap
  select (``oldest`` fans out through an OR2 to 18 loads and a buffer to 24), not the
  fence stage. With the request inputs at 280 ps outside the fence stage misses by
  35 ps. The parity check and the key-bank reads pass.
- ``st_ready`` misses by 55 ps on 99 ends, through its fan-out tree to the store
  register's enables. It keeps nothing like the 89 ps that would let it stay a plain
  input, so the grade gives the pin one load.
- ``ld_ready`` misses by 31 ps from the core reset synchronizer through the test
  bypass and the gate, and ``st_valid`` by 1.6 ps.
- At the request crossing the top's side takes 274 ps from the crossbar register's
  clock pin to the lane's pin (``u_xbar.u_request.out_data[10]``, clock at 294 ps,
  arrival 568 ps), not the 217 ps first estimated. The lane's side needs 555 ps
  there, so the crossing misses by 29 ps in all.

Excerpts
--------

::

   sce_lane_1250: fail setup/func/SS: -0.071656 ns (at least 0), u_gather.oldest$_SDFFE_PP0P_/QN
     to u_gather.u_tap.out_data[21]$_DFFE_PP_/D; 324 of 10630 endpoints miss
   sce_mac_1250:  figures: period_ns=0.8 setup_slack_ns=-0.054214 hold_slack_ns=0.008063
   sce_top_1250:  figures: period_ns=0.8 setup_slack_ns=-0.055187 hold_slack_ns=0.002129
