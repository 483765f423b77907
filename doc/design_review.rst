Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan. Each row below is a fault that was shown with a concrete case, the change
that answers it, and the test or run that covers it. All rows of the first round are
serious. The second round was read from the plan and the requirements after the design
had started; its cases are kept with the same columns.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A ground sheet at z = 0: the sequencer dropped the nine dz = -1 neighbors, the
       gather waited for 27 responses, both accumulator sets filled and the tile hung.
     - serious
     - The sequencer answers every out-of-range neighbor at once as a local miss, so
       every center gets exactly 27 responses.
     - Bench run ``test=edges``: tiles on a face, an edge and the corner (0,0,0),
       every store beat against the model.
   * - DR-2
     - A wall at a lane split: a remote three-probe hit of center c returned after a
       local hit of center c+1, and the gather closed c one product short.
     - serious
     - A center tag on every request, response and ``tap_*`` beat, at most two centers
       in flight per lane, end markers in center order, and a set freed only after the
       requantizer has taken it.
     - Bench run ``test=wall``: a wall across a lane split while one owner lane is
       flooded by the other three.
   * - DR-3
     - The pool wrote a parent only when the next one arrived, so each lane's last
       parent kept the previous tile's row.
     - serious
     - End markers carry the entry index and a last-center flag that flushes the
       running maximum; the maximum is cleared per parent; the drain sends only
       parents with a non-halo child.
     - Bench run ``test=sequence``: two different tiles back to back, every store
       beat of both checked.
   * - DR-4
     - An empty lane had no split key, and stale fences of an earlier tile were
       searched.
     - serious
     - Split at ceil(N/4) from the tile header; each lane keeps its entry count; an
       empty lane's split key and unused fences read as ABOVE.
     - Bench run ``test=sequence``: tiles of 1 voxel, 3 parents and 20 voxels, each
       right after a full 992-voxel tile.
   * - DR-5
     - A 25 um strip could not carry the lane buses, and the heights did not add up.
     - serious
     - Strip about 48 um, lanes about 70 x 145 um, array about 78 x 150 um, die about
       415 x 205 um; pooled writes share the lane's ``wr_*`` port.
     - Top global route at trial placement with its congestion map, and the
       project's floorplan check.
   * - DR-6
     - The probe engine did not fit in a 24.6 um channel between the key banks.
     - serious
     - Lane widened to a 37 um channel; fences and the fence compare at the south end
       by the request input.
     - Lane placement with the probe-loop cells' location and the loop's slack at SS.
   * - DR-7
     - A handshake output stayed live in the first cycle of a reset, and a beat was
       lost.
     - serious
     - Every handshake output is gated by its reset synchronizer's output. The second
       round changed how (see R2-2).
     - Bench runs ``test=reset_core`` and ``test=reset_axi``: each reset alone in
       mid-traffic with a beat offered in the cycle of assertion, and an access in the
       first cycle after it ends.
   * - DR-8
     - No remote hit met the 9-cycle bound.
     - serious
     - Fence compare between the request pins and the request register; F0 output
       captured in the response port register; a first-probe remote hit takes 9.
     - Assertions in the probe engine and the crossbar on each stage of an
       uncontended one-probe request, exercised by the bench runs.
   * - DR-9
     - The parity change needed registers and logic that the frozen design lacked.
     - serious
     - Bit 63 kept in both read registers, ``stat_spare`` from a kept register, spare
       cells by the probe engine and the writer, and the parity failure latched in the
       search context.
     - Freeze-time check of the kept bits, the register and the spare cells in the
       netlist and layout. In the change, bench run ``test=parity`` corrupts one stored
       key bit in K0 and then in K1 through the SRAM model, and checks the miss against
       the model, STATUS.PARITY, ``irq`` and the bit's clearing.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After the parity change, a probe of a never-written entry above the lane's
       entry count fails parity half the time and turns a later real hit into a miss.
     - serious
     - Parity is ignored for a probe whose entry index is at or above the lane's entry
       count (plan, Late change).
     - Frozen design: the bench's lane checks fail on any key-bank read at or above
       the entries written in the tile, and the edges case leaves stale parents inside
       the next tile's last fence window. In the change, bench run ``test=parity``
       starts from random SRAM contents with partly filled last windows and expects
       no miss and PARITY clear.
   * - R2-2
     - With an asynchronously asserted reset gate, ``ld_ready`` and ``st_valid`` fell
       inside the setup window of the running scratchpad arbiter, and a timing
       exception hid it.
     - serious
     - Reset assertion passes through the synchronizer's two clocked stages too. The
       handshake gates and the synchronous resets take that register output, and the
       paths are timed with no exception.
     - Sign-off timing of the handshake outputs in both modes, and the bench's reset
       runs.
   * - R2-3
     - With only the core in reset, the AXI port accepted a register write that the
       core could not act on.
     - serious
     - ``s_axi_awready`` and ``s_axi_wready`` stay low while the core is in reset,
       from a core-reset status registered in ``axi_clk``; reads are answered.
     - Bench run ``test=reset_core``.
   * - R2-4
     - The scratchpad output budget of 311 ps seemed to leave out the clock insertion
       delay.
     - moderate
     - The port budgets count from the mean clock arrival at the engine's registers,
       as sign-off measures them, so the insertion delay is not inside the 311 ps.
       The chip's tree must still be balanced to the engine's insertion delay, whose
       limit is set in the budgets document.
     - Sign-off port budgets at both corners; the project's skew and insertion-delay
       check at the port registers.
