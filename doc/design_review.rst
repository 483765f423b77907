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
       limit is set in the budgets document. Both clock pins count from one insertion,
       so the ``axi_clk`` tree is balanced with ``clk``'s (releases 1.3 and 2.3).
     - Sign-off port budgets at both corners; the project's skew and insertion-delay
       check at the port registers; ``make check-delivery-r13`` and
       ``check-delivery-r23``, which time both ports and every crossing with the pins
       delivered as the integration notes state.

The 1,250 MHz grade
-------------------

The grade's plan was reviewed twice. The first review worked the grade's budgets from
the requirements, the plan and the 1,125 MHz records (G rows). The second read the
grade's section of the plan and its budgets after the first read of release 1.1 at
800 ps, before the RTL changes landed (GR rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The lane's shortfall at 800 ps was put at 66 ps, and the first fixes aimed at
       the probe loop, whose halves keep about +68 and +460 ps.
     - serious
     - The first read lists the misses by class. The worst is the gather's tap select
       (-71.7 ps), then the sequencer, the writer, the probe loop and the fence stage
       (-35.2 ps at 280 ps outside). Synthesis at 800 ps and repair close them with
       no RTL change and no register on the remote request.
     - Run ``read-1250``; the grade lane's sign-off; the bench's nine-cycle probe.
   * - G-2
     - ``st_ready`` was budgeted as a plain input, though it enables the store
       register's 97 flops (-55.0 ps in the first read).
     - serious
     - ``st_ready`` drives one OR gate beside its pin, which enables a clock gate for
       the 96 data flops.
     - The grade top's port timing at 800 ps; the bench's store back-pressure runs.
   * - G-3
     - The top's 1.35% worst drop at the clock root scales to its whole 1.5% share.
     - serious
     - Five M5 and two M6 straps around the root, halfway between the regular ones,
       from the grade's first layout.
     - The grade top's IR check and the summed IR check.
   * - G-4
     - A handshake register with an asynchronous clear would leave the chains.
     - low
     - The registers are plain scan flops with a synchronous reset, and the reset
       gates after them hold the pins.
     - The bench's reset runs; the scan coverage check on the grade.
   * - GR-1
     - With the store register behind the clock gate, a core reset asserted while a
       beat is held (``st_valid`` 1, ``st_ready`` 0) would never reach ``st_valid``,
       and the old beat would leave after the reset.
     - serious
     - ``st_valid`` stays on the free clock with its synchronous reset. Only the 96
       data flops, which have no reset, are behind the gate.
     - The four-state reset check on the grade's RTL. It holds ``st_ready`` at 1, so
       the case with the gate closed rests on the RTL as written.
   * - GR-2
     - A second reset synchronizer for the pins can resolve an assertion one cycle
       after the core's, and ``ld_ready`` then stays high for the core's first reset
       cycle.
     - serious
     - One synchronizer for the core and the pins, placed beside the pins, as in the
       1,125 MHz design. A draft with two was dropped for this case.
     - Sign-off crossings on the grade top (one reset synchronizer per domain).
   * - GR-3
     - The clock gate's enable needs about 60 ps of setup, and its clock pin sits one
       or two buffers ahead of the store flops, so the budget of 60 ps for the path
       was short.
     - serious
     - The gate and its OR stand beside the pin. The path is read at each layout.
     - Sign-off slack of the grade top on the gate's enable.
   * - GR-4
     - The reset arc from the synchronizer to ``ld_ready`` (-31.4 ps in the first
       read) was not budgeted.
     - moderate
     - The synchronizer, its test bypass and the gates stand beside the pins, and
       repair sizes them with SLVT cells.
     - Sign-off slack of the grade top at ``ld_ready`` and ``st_valid``.
   * - GR-5
     - A ``ld_ready`` register fed from the present free count would run a cycle late
       and could overfill the load FIFO.
     - moderate
     - No such change: ``ld_ready`` already leaves a register whose rule counts the
       beat in flight, and the grade keeps it.
     - The bench's load runs; ``make check-trace-1250``, a pin trace of all 13 runs
       equal to the 1,125 MHz RTL's with the parity change (run ``grade-1250``).
   * - GR-6
     - The request crossing has about 6 ps to spare across both halves, before the
       loss of flat timing against a block.
     - moderate
     - The top's side is read at each layout. If it misses, the crossbar's request
       registers are clocked earlier, within the port registers' 30 ps.
     - The grade top's sign-off crossings; flat timing of the grade at SS and FF.
   * - GR-7
     - The top's drop scales to exactly its 1.5% share, with no margin for the
       grade's extra cells.
     - moderate
     - The root straps, then the measured drop of the grade's first full layout.
     - The grade top's IR check and the summed IR check.
   * - GR-8
     - The top's hold at ``scan_in[10]`` (+2.1 ps in release 1.1) can fail with any
       shift of the clock root.
     - moderate
     - Hold is repaired 8 ps past the limit at the top, as before, and read again.
     - Sign-off hold of the grade top at FF in both modes; flat hold at FF.
   * - GR-9
     - A fix to a shared RTL file or flow script would rebuild the released 1,125 MHz
       line and void its sign-off.
     - serious
     - ``rtl/`` and the 1,125 MHz line's scripts and settings stay as released. A fix
       that both lines need goes to the 1,125 MHz line as a change of its own and to
       the grade in its patch (plan, Keeping the two apart).
     - ``make layout-final eco`` rebuilds nothing of release 1.1 after the grade's
       changes; the release record's byte-for-byte rebuild.
   * - GR-10
     - The plan named no grade targets for the project's checks, the patched bench,
       CI or the SLVT share.
     - serious
     - ``make checks-1250`` runs scan shift and coverage, the four-state reset check,
       the layout targets (SLVT at most 35%), the summed IR drop and flat timing on the
       grade. The grade's bench is the parity change's patched bench with its parity
       run.
     - ``make signoff-1250``; CI's grade bench.
   * - GR-11
     - The test ports' functional-mode budget seemed to shrink from 50% to 10%.
     - low
     - The 1,125 MHz budgets note said 50%, but its SDC and sign-off already used 10%,
       since the ports are static in that mode. The note is corrected, and the grade
       keeps 10%.
     - Sign-off's sdc check of the grade top.

Power recovery of the grade (release 2.1)
-----------------------------------------

The power section of the plan was reviewed twice before the RTL change landed. The
first review worked the budgets from the requirements, the plan and the records of
releases 1.1 and 2.0 (P rows). The second read the section as rewritten after the
first read of release 2.0's power, with the records of that read and the grade's first
2.1 lane layout (PR rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Gated branches at the top 15 ps late would move the mean clock arrival of the
       top's registers, which the port delays count from, and fail ``ld_data[75]``
       (+3.1 ps flat).
     - serious
     - No gate is added at the top, and its tree is built by the same scripts as in
       release 2.0; its spare flops stay off the load pin registers' leaves. Flat
       timing is read on the final top layout. The flat figure also moves with the
       lanes' trees, since flat timing takes the mean over all registers (release
       record). The two earlier top layouts failed the top's own hold check and were
       not read flat.
     - Flat timing of release 2.1 at SS and FF (setup +11.1 ps, hold +6.9 ps worst);
       the grade top's sign-off.
   * - P-2
     - A gate opened by reset would load ``st_data`` in the first reset cycle while a
       beat is held, where release 2.0 holds it.
     - serious
     - The store gate is unchanged. The new gates have no reset term: their enable is
       the macro's enable, the same signal in reset as before.
     - Port trace of every pin against release 2.0 in all bench runs; the four-state
       reset check. The case of a held beat in reset stays a listed weakness of the
       locked testbench.
   * - P-3
     - The shares left the engine at 149.007 mW, and leakage was given as below 1%.
     - low
     - The first read aimed the cut elsewhere (P-4). Leakage is 2.55 mW (1.5%) and is
       stated so. Each level's budget keeps 0.2 mW for the new cells.
     - Run ``power-read-2.0``; the grade top's power goal.
   * - P-4
     - Data gating at the SRAMs' inputs saves about 0.05 mW a lane, since the macro
       figures are fixed per instance.
     - low
     - Agreed for the address and data pins. The first read found the macros' views
       charging the clock pin 3.36 mW each at 800 ps whatever the enable, so the
       SRAMs' clocks are gated instead, and the inputs are left alone.
     - Run ``power-read-2.0``; the partitions' power in release 2.1.
   * - P-5
     - The top's two delay stages exist to match the partitions' insertion, so fewer
       top buffers would be undone by the balance script.
     - low
     - The top's tree is not trimmed. Its delay stages are derived again from the
       partitions' new views by the same script.
     - The top's tree figures in the power record; flat timing.
   * - PR-1
     - Each gate drove its macro's 25 fF clock pin directly, with 69 ps of slew at the
       typical corner, and the review read the clock limit as 60 ps.
     - serious
     - Sign-off's clock check passed on that lane (run ``power-2.1-a``), so the limit
       was not broken. A buffer of the leaf's size now follows each gate anyway,
       because of PR-2.
     - Sign-off's clock check of the lane and the array in every 2.1 layout.
   * - PR-2
     - With the gate in place of the leaf buffer, the macros' clocks arrived 33 to
       41 ps later (225 ps against 184 ps at SS), which cut the key-bank read path to
       the parity check from +34.6 to +24.3 ps and nearly tripled the hold buffers on
       the macros' inputs.
     - moderate
     - The gate hangs one level higher and a buffer follows it, so the macro's clock
       lands where release 2.0 had it (177.5 ps at ``u_k1``, read path +44.1 ps, in
       run ``power-2.1-b``). The read paths are in the plan's timing list.
     - Sign-off slack of the lane; the read paths in the power record.
   * - PR-3
     - The spare cell step took each SRAM wrapper, which now holds a named gate, for a
       unit and gave it spare gates and four more flops on the chains.
     - moderate
     - The lane's wrappers are skipped as spare units (``UNIT_SPARE_SKIP``). The chains
       are 2,595 and 2,594 flops again.
     - The lane's spare report and chain list in the power record.
   * - PR-4
     - Neither a netlist equivalence check nor a scratchpad-only pin trace shows that
       no register takes a different value, and the plan's list of read-port loads
       left out the response port and the requantizer's bias and scale.
     - moderate
     - The port trace compares every pin, AXI and ``irq`` included, of the 2.1 RTL with
       release 2.0's in all 13 bench runs. The RTL of both releases is compared
       register by register with the gates as enables. The list of loads is complete.
       Bench assertions on the load conditions were not added, since the testbench is
       locked, and the trace is simulation, not proof, for a read after an idle cycle.
     - ``make check-trace-1250`` and ``make equiv-power-1250`` (part of
       ``make checks-1250``).
   * - PR-5
     - The array's reachable logic was given as 14.05 mW (13.76 mW by sign-off's split),
       the budgets held none of the 1 mW kept for the new cells, and the reserve was
       given three ways.
     - low
     - Figures corrected, 0.2 mW per level kept in the budgets, one figure for the
       reserve (about 12 mW).
     - The budgets note and the plan.
   * - PR-6
     - The enable timing (839 ps, about +25 ps) named no run and was far from the
       layout's +117 ps.
     - low
     - The plan gives the layout's figures, from a named run.
     - The power record.
   * - PR-7
     - The plan cited the power record by its file name.
     - low
     - Cited by title.
     - The plan.

Release 2.2: a metal-only change of the grade's top
---------------------------------------------------

The plan's section for release 2.2 was reviewed before the specification was written
(R22 rows). The rewritten interface specification and the plan's section were then
reviewed once more by a reader who had only the requirements, the plan and the
interface specification, and who worked each case cycle by cycle (V22 rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22-1
     - A gate driving the whole ``ctrl_enable`` net takes over ENABLE's hold feedback
       and read-back, so a stop loses ENABLE for good.
     - serious
     - The net is cut above the first buffer of its branch to the load port and the
       loader; ``ctrl[0]`` keeps its own loads. The record names the cut.
     - Runs ``stop_status`` and ``stop_ctrl`` (CTRL read during a stop, each way out);
       sign-off's equivalence of ``sce_top_1250_eco``.
   * - R22-2
     - An event at the first edge of a STATUS clear is set and cleared again, in every
       release so far.
     - serious
     - ``clear_seen``: a clear acts once, at the first of its two edges. The 1,125 MHz
       line keeps the fault as a listed erratum.
     - Runs ``clear_done`` and ``clear_parity``, which fail on release 2.1's RTL
       (``make bench-r22-on-r21``) and pass on 2.2's.
   * - R22-3
     - A header offered in the first cycle of the stop can still be taken.
     - low
     - The specification gives the stop's latency in ``clk`` cycles, as for ENABLE.
     - Run ``stop_ctrl`` offers the header in that cycle.
   * - R22-4
     - The path from ``sticky[4]`` is new and had no timing argument.
     - low
     - Every changed path is timed as new. The enable is one AO22 at the nearest
       group, and the branch's hold buffers are bypassed for it.
     - Sign-off slack of ``sce_top_1250_eco``, flat timing in ``make checks-1250``, and
       the record's table of changed paths.
   * - R22-5
     - An ID read differs from release 2.1 in bit 0, and a spare flop's name cannot be
       paired with ``ctrl[3]`` by name.
     - low
     - ID bit 0 is the expected difference; the record gives each spare's register
       and polarity, and every new register is stored true.
     - ``make check-trace-r22``; sign-off's equivalence pairs the three spare flops.
   * - V22-1
     - The text did not say when a block starts, so a tile whose header moved before
       the stop could be read as running through it.
     - serious
     - A block starts when the engine begins to read it, which needs the enable. A
       header that moved earlier waits, does not set BUSY, and its data does not move.
     - Run ``stop_status`` (a failing probe mid-tile with the next header taken).
   * - V22-2
     - ``ld_ready`` after the stop ends was said to rise one cycle early.
     - moderate
     - ``ld_ready`` offers a header again from the first ``clk`` edge after the edge
       at which the stop ends.
     - Runs ``stop_status`` and ``stop_ctrl`` check the edge for each way out.
   * - V22-3
     - An event at the second edge of a clear leaves the bit 0 for one cycle, so the
       stop pauses and ``irq`` can fall for one ``axi_clk`` cycle.
     - moderate
     - The specification states the one-cycle gap and its effects.
     - Run ``clear_done`` checks ``irq`` for exactly one ``axi_clk`` cycle.
   * - V22-4
     - The edge at which the stop begins after a failing read was not defined.
     - moderate
     - The stop begins at the edge at which PARITY becomes 1, the third ``clk`` edge
       after the failing key-bank read.
     - Run ``clear_parity`` measures the latency in each run.
   * - V22-5
     - The grade section still said every pin behaves as before, and the plan named
       no way to verify release 2.2.
     - moderate
     - The grade section names ID, CTRL bit 3 and the clear rule. The plan has a
       verification list.
     - The specification and the plan.
   * - V22-6
     - The ID fields read as release numbers would make release 2.2 revision 1.1, the
       name of the 1,125 MHz release.
     - low
     - The fields are the revision of the register map, not of a release.
     - The register test reads 0x5CE0_0101.
   * - V22-7
     - Two STATUS writes at consecutive ``axi_clk`` edges cannot happen.
     - low
     - Successive writes clear once each; a write is accepted at most every second
       ``axi_clk`` edge.
     - Run ``clear_done`` clears twice as close as the register file takes writes.
   * - V22-8
     - The spare budget did not add up and gave no mix per group.
     - moderate
     - The budget table gives 3 flops and 27 gates and the mix of every group.
     - The record lists each cell used against a query of the placed spares.
   * - V22-9
     - The erratum covered only DONE and PARITY, while OVERFLOW, ORDER and HEADER can
       be lost too.
     - low
     - The erratum covers all five bits and where each can be recovered.
     - The specification and the integration notes.

Release 1.2: a functional change of the 1,125 MHz line's top
------------------------------------------------------------

The plan's section for release 1.2 was reviewed before the work began (R12 rows). The
rewritten interface specification and the plan's section were then reviewed once by a
reader who had no part in them and had only the requirements, the plan and the
interface specification, and who worked each case cycle by cycle by hand (V12 rows).
Rows marked open have no run behind them yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - A spare group on the load pin registers' leaf reroutes that leaf and costs
       ``scan_in[10]`` its 2.1 ps of hold.
     - high
     - The pin registers' leaves and chain 10's head leaf take no new sink, and a new
       sink gets a stub with the leaf's wire held.
     - The clock stage keeps the 15 excluded leaves free of new sinks, and ``make
       r12-timing`` reads the slew and the hold slack at every sink of the 15 touched
       leaves at FF in both modes, and each domain's insertion and skew, before and
       after (record *Release 1.2*). Its self-test with 200 ps of hold uncertainty
       fails.
   * - R12-2
     - The project's ECO stages delete unread start logic, re-place all fill and widen
       cells, so the frozen check's ``placement`` fails.
     - high
     - Unread start cells stay, fill leaves only under new cells, start cells change
       only by same-footprint swaps.
     - Sign-off's frozen check with ``placement`` kept, in the whole sign-off of
       ``sce_top_eco2``, with the 26 new clock sinks excepted by name and reason; ``make
       r12-record`` finds no start cell moved, removed or changed, and fails on a copy
       with one start cell moved.
   * - R12-3
     - Eighteen runs in sign-off's bench, which takes twelve.
     - moderate
     - The six runs are chained into the parity run.
     - ``make bench-r12-chain``: passes on release 1.2's RTL, fails on 1.1's at a
       clear's first edge. ``sce_top_eco2``'s design lists the eleven locked runs and
       the chained run, and sign-off's bench passes all twelve.
   * - R12-4
     - The integration notes give release 1.1's chains 10 and 11 as release 2.1's
       3,255 and 69 flops, both inverted.
     - high
     - Release 1.1's table mended to 3,234 (true) and 67 (inverted).
     - ``make check-chain-table-1125`` and ``check-chain-table-1250`` compare each
       line's table with the scan check of its build; each first fails on a copy with
       one length raised by one. In ``checks-eco`` and ``checks-1250``, and
       ``check-chain-table-r12`` holds release 1.2's table to the scan check of its
       final netlist in ``checks-r12``.
   * - R12-5
     - No free rows for spare groups, and the crossbar's, arbiter's and pool's groups
       would land in the band under the array.
     - moderate
     - Groups go by query into fill within a stated distance of their unit, those three
       outside the band.
     - The placement stage puts the three groups outside the band, 14.7 to 72.4 um
       from their units, the others within 0.8 um, and lists every group's place.
       ``make r12-record`` lists each of the 440 changed nets with its reason and holds
       the count to sign-off's ``nets_rerouted``: the 52 neighbours that the router moved
       lie within 0.3 um of a new cell or a new wire, and a neighbour more than 5 um from
       both fails.
   * - F12-1
     - Release 2.2's mutant check left ``sce_skid.sv`` line 53 (the weight port's
       spare data) alive.
     - low
     - No test can kill it. The array's beat port takes every beat that the weight port
       offers, so the spare entry never fills and the mutant's output equals the skid's
       in every cycle. The proof holds on both lines' files, which are the same.
     - ``make proof-weight-port``: proof of equal outputs on free inputs ahead of the
       beat port, a self-test in which a stalling beat port shows the mutant, and a cover
       of a beat moving on while the next is taken. No bench test was added.
   * - V12-1
     - The specification set PARITY at the third ``clk`` edge after a lane reads the
       failing word. A search whose first of three probes reads a corrupted entry goes
       on probing and sets PARITY at the seventh edge, which moves the stop's start and
       any case that puts a PARITY event on a clear's edge.
     - moderate
     - The specification gives PARITY's edge by kind of read: the third edge after the
       search's last probe (each further probe adds two edges) and the second edge after
       a sequencer's or drain's read.
     - Run ``parity_edges`` (``make bench-r12-review``): two failing tiles of each kind,
       at both edge parities, each checked by the edge at which ``irq`` rises (latency
       3, 7 and 2 edges). With 3 for every kind it fails on three tiles. A search of two
       probes was not run.
   * - V12-2
     - On revision 1.0, software clears PARITY while the load channel is idle with
       ENABLE at 0, but a tile already loaded is still computing; a key-bank read
       fails at the clear's first edge and the event is lost. ``irq`` also rises for
       one ``axi_clk`` cycle while STATUS then reads 0.
     - moderate
     - The erratum's advice now waits for BUSY at 0 as well, since PARITY's events come
       from the lanes' key-bank reads, and says that ``irq`` can rise with no bit left
       set.
     - The interface specification, Registers. No run on release 1.1 replays this
       sequence; the clear runs on release 1.1 show the loss at a clear's first edge.
   * - V12-3
     - The specification gave no event edge for OVERFLOW, ORDER and HEADER, so a clear
       meeting their events could not be set up from it, and the bench ran the clear
       rule for DONE and PARITY only. HEADER is the bit that software cannot recover.
     - moderate
     - The specification gives each bit's event edge in a table: OVERFLOW and ORDER at
       DONE's edge, HEADER at the second edge after the loader takes the header.
     - Runs ``clear_overflow``, ``clear_order`` and ``clear_header`` put each event on a
       clear's first and on its second edge, and pass on release 1.2; ``make
       bench-r12-review-on-r11`` sees each first-edge case lose its event on release
       1.1. HEADER was measured with the loader waiting and its queue empty only.
   * - V12-4
     - A header that moved in the cycle after the stop began waits inside; after a core
       reset, one of the stop's ways out, the scratchpad went on with its block's beats,
       which the engine took as headers.
     - moderate
     - The specification says that a core reset discards a waiting header and that the
       scratchpad must begin again at a header, and what beats of the old block do.
     - Run ``stop_held_reset``: the waiting header is discarded, the block's 16 beats
       set HEADER, TILES stays 0, and the next blocks are read normally. A continuing
       beat whose kind field names a tile or weights was not run.
   * - V12-5
     - A PARITY clear that meets a new PARITY event at its second edge turns the
       enable on for one cycle, and the specification did not say whether a waiting
       block starts in it.
     - low
     - The specification gives the rule: with the enable at 1 in the cycle from edge e,
       the block starts at e+1 and its first data beat can move at e+3, so it starts
       and is read to its end during the stop.
     - Run ``stop_gap``: a weights block waiting through the stop starts in the one
       cycle, its 224 beats move from T+4 with PARITY still set.
   * - V12-6
     - The specification said that the two lines, and releases 1.2 and 1.1, differ
       only in ID, CTRL bit 3 and the clear rule, while chains 10 and 11 of release 1.2
       are 22 and 4 flops longer. The port table gave every scan pin on ``clk``. The
       1.2 lengths were traced, not shifted.
     - moderate
     - The statements hold in functional use and say so; the scan table gives release
       1.2's lengths and why they change, and the port table puts scan bit 11 on
       ``axi_clk``.
     - The scan check of release 1.2's final netlist in ``make checks-r12``: 12 of 12
       chains shift, chain 10 3,256 flops (true), chain 11 71 (inverted), and
       ``check-chain-table-r12`` holds the integration notes' table to it.
   * - V12-7
     - Release 1.2 reads release 2.2's patches from ``grade/``, so a later edit for the
       grade would change release 1.2 when it is built again. Release 1.2's sign-off
       configuration was not named.
     - moderate
     - Both lines take one text of the register file's change, as the change is the
       same on both; the files are release 2.2's released inputs and may not change
       for either line. The plan names ``sce_top_eco2`` and what it holds.
     - ``scripts/compare_builds.sh`` at a release commit compares each line's changed
       top with its release build (``eco/r12/layout/sce_top`` and ``r22/layout/sce_top``).
   * - V12-8
     - The load channel's text took a header only while ENABLE is set, against the
       parity stop's rule that a header can move in the cycle after ENABLE falls.
     - low
     - The load channel's text gives that latency, and the parity stop's text adds that
       ``ld_ready`` offers a header every other cycle while the engine waits for one.
     - Run ``enable_edge``: a header offered in the cycle after the ENABLE-clearing write
       moves, ``ld_ready`` then stays low, and the tile waits until ENABLE is set.
   * - V12-9
     - No check compares the two lines' behaviour at revision 1.1; each trace compares
       a release only with its own predecessor, on runs where no event met a clear.
     - moderate
     - A trace of release 1.2's RTL against release 2.2's over all 19 runs of release
       1.2's bench, the six runs of the clear and the stop among them.
     - ``make check-trace-lines``: release 1.2's pins equal release 2.2's in every cycle
       of 19 runs; its self-test changes ``irq`` in one line of a copy and fails on
       that run alone.
   * - V12-10
     - The plan's cell counts gave 249 cells from the netlist stage and fixes adding
       104, against 354 cells added.
     - low
     - The plan counts the two input buffers (``s_axi_wdata[3]`` and ``test_mode``):
       249 + 85 + 18 + 2 = 354.
     - ``make r12-record``: 354 added cells, equal to sign-off's ``cells_added``.
   * - V12-11
     - The plan named "the chained run (sign-off's twelfth)" and R12-1 without saying
       what they are, and rested the stub rule on a trial that left 10 violations at
       the new flop's pins.
     - low
     - The plan says that ``release22`` chains the parity run with the six new runs,
       refers to the design review's row, and says what the trial shows and what the
       clock stage's own stubs show.
     - Sign-off's routing and DRC checks on the changed top, whose 26 stubs left no
       violation (run ``r12-record-1``).
   * - V12-12
     - A register write can be accepted at the first ``axi_clk`` edge after the core
       enters reset, while the core's logic is in reset.
     - low
     - As specified since release 1.0 (row R2-3): the write is taken by the register
       file, whose logic is not in reset, and the write readies follow the core's reset
       through a register of the ``axi_clk`` domain. A STATUS clear then has nothing to
       clear. Release 1.2 does not change it.
     - Bench run ``core_reset``, an access in the first cycle after the core's reset
       ends, on both releases.
