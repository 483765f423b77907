Release 2.1
===========

Release 2.1 is the 1,250 MHz grade within the 1,125 MHz engine's power: release 2.0
with clock gates at the lanes' feature banks and the array's weight banks, spare cells
at the top and a hold repair after routing there (record *Power recovery of the
grade*). It was made by one ``make signoff-1250 SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=8`` from a clean clone of commit ``e7fee49``, with ``build/`` empty at
the start (run ``release-2.1``, 00:37 to 02:10 UTC). That target synthesizes the
grade's three levels from their RTL, lays them out to GDS with their abstracts, gathers
the hand-off views, runs the whole sign-off of each configuration with the release
bars, and then runs ``make checks-1250``.

Every configuration gave SIGNOFF PASS with the release bars, nothing was open, the
top's power goal passed (136.49 mW for the engine, at most 149.0 mW), and every
figure lay within the recorded runs' (``record`` passed at each level against run
``record-2.1``, the ``--record`` runs in the working checkout at ``c8607be`` whose figures
``e7fee49`` commits; its layouts equal the release run's, DEFs compared byte for
byte). ``make checks-1250`` passed, and the target ended with exit 0.

Sign-off
--------

=============================== ============== ============== =================
Figure                          sce_lane_1250  sce_mac_1250   sce_top_1250
=============================== ============== ============== =================
Verdict, release bars           PASS           PASS           PASS
Power (mW)                      26.00 (est.)   23.68 (est.)   136.49 (engine,
                                                              est.); goal at
                                                              most 149.0
Setup slack, func SS (ps)       +24.3 (est.)   +26.8 (est.)   +11.4 (views)
Hold slack, FF (ps)             +5.9 (est.)    +6.9 (est.)    +8.9 (views)
Static IR drop, worst rail      0.64%          0.47%          1.21%
Clock insertion at SS (ps)      158            164            261
SLVT share of cells             4.2%           13.0%          7.6%
Mutants killed (control)        90.0% (100%)   93.3% (90%)    96.7% (95%)
DRC, LVS, routing               pass           pass           pass
=============================== ============== ============== =================

From the run's log::

   SIGNOFF PASS sce_lane_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_mac_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_top_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

"est." marks figures that rest on the SRAMs' typical-only views, and "views" the
top's slack through the partitions' abstracts (budgets document, Estimates).

The ``lock`` check had nothing to compare in the clean clone. ``signoff lock`` in the
working checkout at the same commit compared the locked files::

   pass files: 0 of 55 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Project checks
--------------

``make checks-1250`` in the same run::

   PASS scan_shift selftest: the broken chain and the flops off the chains fail, the good chain and the unused spare pass
   PASS scan_shift sce_lane: 2 of 2 chains shift, 5189 flops
   PASS scan_cover sce_lane: 5189 flops, 5189 on chains, 0 excluded
   PASS scan_shift sce_mac: 2 of 2 chains shift, 5134 flops
   PASS scan_cover sce_mac: 5134 flops, 5134 on chains, 0 excluded
   PASS scan_shift sce_top chain 10: 3255 flops, 3317 inversions, out after 3255 cycles inverted
   PASS scan_shift sce_top chain 11: 69 flops, 69 inversions, out after 69 cycles inverted
   PASS scan_shift sce_top: 12 of 12 chains shift, 29214 flops
   PASS scan_cover sce_top: 3328 flops, 3324 on chains, 4 excluded (reset synchronizer stages 4)
   PASS reset: 1120 output samples known, from 6 axi_clk cycles into reset to 64 after release
   PASS sce_lane utilization: 52.5% (6094.1 of 11616.5 um2) at the floorplan, target 52% +/- 1
   PASS sce_lane slvt: 4.2% (921 of 21732 cells), at most 35%
   PASS sce_lane cells synthesized: 18125 against the plan's 18000 (+125, +0.7%), ceiling 54000
   PASS sce_lane cells layout: 21732 against the plan's 18000 (+3732, +20.7%), ceiling 54000
   PASS sce_mac utilization: 55.1% (6582.8 of 11946.3 um2) at the floorplan, target 55% +/- 1
   PASS sce_mac slvt: 13.0% (2936 of 22519 cells), at most 35%
   PASS sce_mac cells synthesized: 18489 against the plan's 24000 (-5511, -23.0%), ceiling 72000
   PASS sce_mac cells layout: 22519 against the plan's 24000 (-1481, -6.2%), ceiling 72000
   PASS sce_top die: 415.152 x 222.210 um, aspect 1.87 with the south side long, target 1.8 to 2.2 long side south
   PASS sce_top channels: u_lane0-u_lane1 10.800, u_lane1-u_mac 10.800, u_mac-u_lane2 10.800, u_lane2-u_lane3 10.800 um, at most 12
   PASS sce_top slvt: 7.6% (1264 of 16709 cells), at most 35%
   PASS sce_top cells synthesized: 11113 against the plan's 11000 (+113, +1.0%), ceiling 33000
   PASS sce_top cells layout: 16709 against the plan's 11000 (+5709, +51.9%), ceiling 33000
   PASS ir VDD: 1.85% (top 1.21 + sce_lane_1250 0.64), at most 2.5%
   PASS ir VSS: 1.56% (top 0.94 + sce_lane_1250 0.62), at most 2.5%
   PASS flat SS func: (worst slack 11.1 and 15.6 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat SS shift: (worst slack 777.6 and 21.5 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat FF func: (worst slack 88.6 and 6.9 ps; propagated clocks; 5 partitions; extracted parasitics)
   PASS flat FF shift: (worst slack 893.2 and 7.7 ps; propagated clocks; 5 partitions; extracted parasitics)
   5 passed, 0 failed
   PASS pins selftest: a moved pin fails
   PASS pins sce_lane: 591 pins, size 70.848 x 166.59 um, 0 differences from the reference
   PASS pins sce_mac: 238 pins, size 78.192 x 155.25 um, 0 differences from the reference
   PASS pins top: 325 pins, 5 partitions, 0 differences from the reference
   PASS port trace selftest: parity: the pins differ from cycle 34502 on
   PASS port trace: the grade's pins equal release 2.0's in every cycle of 13 runs
   PASS port trace: the grade's pins equal the change's in every cycle of 13 runs
   PASS sce_lane selftest: the gate's enable inverted differs (the first differing point trimmed)
   PASS sce_mac selftest: the gate's enable inverted differs (the first differing point trimmed)
   PASS sce_top: its RTL and the library modules that it places equal release 2.0's

The equivalence check of the lane and of the array against release 2.0 then ended
equivalent, register by register with the clock gates taken as enables (exit 0 at
both).

The 1,125 MHz line at the release commit
----------------------------------------

The pin check builds release 1.1's levels and change in the clone as its reference
(``make layout-final eco`` from the same commit). After the run,
``scripts/compare_builds.sh`` compared them with a build of release 1.1 made from its
commit ``1d6d8fd`` on this machine::

   PASS builds: 48 files equal, 0 differ

The netlists, DEFs, parasitics, abstracts and chain lists are equal byte for byte, and
the GDS files with their dates zeroed. So at this commit ``make signoff`` builds
release 1.1 as released. A second clone of ``e7fee49`` gave the same.

Flat timing at the load pins
----------------------------

Release 2.0's thinnest margins were at the scratchpad's load pins (flat setup +3.1 ps
at ``ld_data[75]``). The final top was read flat again at those pins, with the flat
check's set-up and sign-off's netlists and parasitics of the record runs, which equal
the release run's layouts byte for byte (DEFs compared): the worst setup through
``ld_data``, ``ld_valid`` and ``st_ready`` is +11.1 ps at ``ld_data[26]`` (SS) and the
worst hold +8.8 ps at ``ld_data[45]`` (FF). The whole design's worst flat setup is that
path; its worst flat hold, +6.9 ps at FF, lies away from the load pins (we did not
read where).

Mutant figures of runs grade-1250 and release-2.0
-------------------------------------------------

We ran the mutant check again on release 2.0 (commit ``1e48e64``, the grade build of run
``release-2.0``, four threads): ``sce_mac_1250 --only mutants`` twice and
``sce_top_1250 --only mutants`` once. The draw depends only on the RTL's text and the
seed, so every run drew the same mutants under the same numbers as run ``grade-1250``
(array 98 set aside, top 94 set aside). The two array runs gave the same verdict for
all 54 mutants. Only the name of the run that caught a mutant changed between them,
because that name depends on which of the parallel runs fails first.

=================================== ============== ============== ============== ==============
Run                                 Array, all     Array, control Top, all       Top, control
=================================== ============== ============== ============== ==============
``grade-1250`` (``--record``)       93.3%          95%            96.7%          95%
``release-2.0`` (``--release``)     93.3%          90%            96.7%          90%
rerun, own and extra benches  93.3%          95%            96.7%          95%
rerun, own bench alone        93.3%          90%            96.7%          95%
=================================== ============== ============== ============== ==============

The array's ``mac_weights.sv`` line 49 is
``assign write_pending[0] = beat_valid && !beat_bank;``. Mutant 106 (control draw)
inverts ``!beat_bank``. ``write_pending[0]`` then reports a queued bank-1 beat instead
of a bank-0 beat. ``config_go`` in ``mac_issue`` waits on ``write_pending[active_bank]``,
so bank 0's bias and scale rows (54 and 55) are read while the last beat of its new
weights block is still queued, and bank 0 waits on bank 1's beats instead. Only the
array's extra bench (``sce_mac_tb``, its phase ``block0_after_bank1``) sets this case
up. All three of its seeds fail with the mutant on, and all twelve runs of the
design's own bench pass with it::

   106,control,caught,sce_mac_tb.seed=2,"../g1250-rel20/rtl/mac/mac_weights.sv:49: '!beat_bank' inverted, in the logic of u_issue.write_pending"
   BENCH FAIL phase block0_after_bank1, cycle 2261: result lane 0 last 0 entry 143 feature 00007f7f00007f7f, expected lane 0 last 0 entry 143 feature 007f000000000056
   note: control: 90.0% by the design's own bench alone, which is what binds at a release

An extra bench counts toward the mutant bars in an ordinary or ``--record`` run, and
it does not count at ``--release``. Run ``grade-1250`` was a ``--record`` run, so line
49 was caught there. Run ``release-2.0`` was a ``--release`` run, so it survived. Both
records are right for the bars they applied. The release's 90% is the binding figure.
Sign-off refuses ``--only`` together with ``--release``, so we could not repeat the
release bar on the mutant check alone. The own-bench figure above is sign-off's own
note, and the twelve runs with mutant 106 on were repeated from its command files.

The top's ``lane_probe.sv`` line 650 is mutant 94, the constant in
``context_hit[c] <= 1'b0;`` inverted. The top has no extra bench, so the reason above
does not apply. Sign-off sets a survivor aside ("by rule, without proof" of
equivalence) only after an analysis shows that it changes nothing but a RAM's idle
pins, and that analysis has a limit of 40 s of processor time; one that does not
finish leaves the mutant a survivor. In our rerun the analysis of mutant 94 finished
in 24.9 s (``Property proved.  Time =    24.91 sec``), and its strict variant ran out
at 40 s. The analysis of line 651 (mutant 92) also ran out, so that mutant survives in
every run. With 62% of the limit used on a machine running at four threads, a slower
or busier host can take mutant 94 past 40 s. That is the only step of the mutant check
that we found to depend on time, and it matches the release run, where line 650
survived. The release run's report folder was lost with the machine it ran on, so we
could not show that its analysis ran out, and the analysis's input is deleted at the
end of a run, so we could not time it again either. This part stays unsettled. In run
``release-2.1`` the same mutant was set aside again.

Flat setup at ``ld_data[75]`` in release 2.0
--------------------------------------------

We timed release 2.0 both ways at commit ``1e48e64``. The ``--only slack`` runs of
``sce_lane_1250`` and ``sce_mac_1250`` gave +21.6/+8.2 ps and +18.1/+6.9 ps, and
``sce_top_1250 --only slack`` gave +9.2/+6.9 ps. The top's slack run does not need the
lane's whole-run report, because only the ``levels`` and ``power`` checks read it, and
we gave it the lane's slack run. ``make check-flat`` with the grade's settings
(``GRADE_CHECK_SETTINGS``), pointed at the output folders of these three runs, gave the
release's figures::

   PASS flat SS func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 3.1 and 17.7 ps; propagated clocks; 5 partitions; extracted parasitics)
   INFO flat SS func: the top's sign-off gives worst slack setup 9.2 ps, hold 25.1 ps
   PASS flat FF func: setup WNS 0.0 TNS 0.0 ps, hold WNS 0.0 TNS 0.0 ps (worst slack 84.5 and 6.9 ps; propagated clocks; 5 partitions; extracted parasitics)

The path to ``u_load_port.pin_data[75]`` at SS, top's sign-off through the views (ns)::

   0.0016    0.2986 ^ u_pool.g_lane[0].lane_maximum[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5780    0.8766 v input external delay
             1.0056   data arrival time
   0.0034    1.0583 ^ u_load_port.pin_data[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0270    1.0313   clock uncertainty
   0.0000    1.0313   clock reconvergence pessimism
  -0.0165    1.0148   library setup time
             0.0092   slack (MET)

The same path, flat (ps)::

     1.29  304.67 ^ u_lane0/u_probe.issue_search[1][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   578.00  882.67 v input external delay
          1011.69   data arrival time
     3.36 1058.31 ^ u_load_port.pin_data[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -27.00 1031.31   clock uncertainty
     0.00 1031.31   clock reconvergence pessimism
   -16.51 1014.79   library setup time
             3.10   slack (MET)

The 6.1 ps all come from the reference pin of the port budget. The input delay counts
from the register that lies nearest the mean clock arrival of all registers on
``clk``. The top's sign-off times the partitions as Liberty views, which contain no
registers, so its mean covers the top's own 3,236 registers. The flat session sees
29,144 registers, those of the four lanes and the array included, and picks a
register inside lane 0.

======================================== ===================== ===================== ==========
Term                                     Views                 Flat                  Change
======================================== ===================== ===================== ==========
mean clock arrival of the registers      278.40 ps (top)       282.58 ps (all)       +4.18 ps
reference pin, late arrival (launch)     298.59 ps             304.67 ps             +6.08 ps
port to D (input buffer, 3 hold buffers) 129.0 ps              129.0 ps              0.0
clock latency at ``pin_data[75]``        258.3 ps              258.3 ps              0.0
CRPR                                     0.0                   0.0                   0.0
uncertainty and library setup            27.0 + 16.5 ps        27.0 + 16.5 ps        0.0
setup slack                              +9.2 ps               +3.1 ps               -6.1 ps
======================================== ===================== ===================== ==========

- The port budget reference accounts for the whole difference. Of the 6.08 ps, 4.18 ps
  come from the later mean. The other 1.90 ps come from the 5% derates on the
  reference's longer clock path. The launch takes the pin's late arrival, and the
  pin's early-to-late spread is 44.2 ps flat against 40.4 ps in the views.
- The mean moves because lanes 2 and 3 arrive later. Their registers average 293.2
  and 293.3 ps, against 278.4 ps for the top's own, 278.7 and 277.6 ps for lanes 0
  and 1, and 272.5 ps for the array. Lanes 2 and 3 add 5.3 ps to the mean, and the
  array takes 1.0 ps off.
- The clock latency at the register, the data path and its parasitics (the top's nets
  come from the same extraction), and the setup time are equal to 0.02 ps. The views
  matter only because they hide the partitions' registers from the mean.
- Neither analysis gives CRPR credit between the reference pin and the capture
  register. Their shared root (``clk`` to ``clkbuf_1_0__f_clk``) holds 84.6 ps late
  against 74.2 ps early, so both figures carry about 10.4 ps of common-path pessimism.

Hold at FF follows the same rule, in the other direction. At ``ld_data[61]`` the
reference's early arrival is 166.5 ps in the views and 172.4 ps flat, so hold is
+6.9 ps through the views and +12.8 ps flat. The flat check's worst FF hold of +6.9 ps
lies inside the array (``u_mac/u_requant.shift[0][2]`` to
``u_mac/u_requant.bias[7][9]``), at the array's own figure. The +6.9 ps at
``ld_data[61]`` cited for the power recovery is therefore the views' figure.

For the power recovery, the flat margins at the load pins depend on the partitions'
trees as well as the top's. Each lane holds 18% of the registers in the flat mean. A
change that moves a lane's registers 5 ps later costs about 0.9 ps of flat setup at
``ld_data[75]`` and leaves the top's own sign-off unchanged.

Not run. We did not run the mutants at eight threads, the flat shift corners, or any
whole sign-off run. The release run's own proof logs are gone.


Duplicates
----------

The three duplicates that only the grade's stages read were mended: the flat check
and the grade's path read now source one set-up file (outputs equal byte for byte
before and after), the spare settings stand once in ``flow/grade_spares.mk``, and
``top_port_place.tcl`` sorts its cell list once. These stay, since mending them
changes a file that release 1.1's stages read:

- ``cts_attach_gates.tcl`` repeats ``cts_attach_macros.tcl``'s walk of the free clock
  nets and its search for the nearest register (lines 35 to 60).
- ``route_hold_repair.tcl`` repeats the part of the parity change's ``eco_repair.tcl``
  that locks, legalizes and routes again the nets that repair touched (lines 51 to 72).
- ``grade_spares.tcl`` repeats ``lane_spares.tcl``'s tie loop, as listed for release
  2.0; the xorshift generator of three benches and the ECO scripts' shared lines
  stay as listed for release 1.1.

The two SRAM models of the equivalence check (``tests/trace``) repeat each other's
22 lines with other widths; their module names must be the macros', so they stay two
files.

What was not run or stays open
------------------------------

- Mutant survivors of the release runs: at the lane ``lane_port.sv`` line 23,
  ``lane_gather.sv`` line 87 and ``lane_probe.sv`` line 213; at the array
  ``mac_requant.sv`` lines 164 and 166 and ``mac_weights.sv`` lines 50 and 70 (release
  2.0's 49 and 69, moved by the power patch); at the top ``lane_port.sv`` line 23 and
  ``lane_probe.sv`` line 651. The array's line 50 is caught by its extra bench, which
  a release does not count (above). The testbench is locked, so they stay.
- The lanes' key banks stay on the free clock, because the locked testbench's
  key-bank model audits its stored words on its own clock edges after the lane has
  gone idle, and the parity run failed with them gated. They would save 4.27 mW a
  lane more.
- The port trace shows in simulation, not by proof, that no register of release 2.0
  used an SRAM's read port after an idle cycle: the equivalence check models the
  macros as holding their word. With the gates, the testbench's SRAM models no longer
  see the idle cycles in which they drove an unknown word, so that part of the bench
  now sees less. A test enable of a new gate tied wrongly would pass the equivalence
  check, which leaves ``scan_en`` free and models the SRAMs, and the scan shift check,
  whose chains do not reach the SRAMs.
- The equivalence self-tests use 558 s and 302 s of their 900 s budget; a slower
  machine could turn them into no answer, which fails the check.
- The top's hold repair after routing can add hold buffers on the load inputs. In a
  trial top over earlier partitions it cost 0.7 ps of setup at ``ld_valid``; the
  released top keeps +11.1 ps flat there.
- The top's SLVT share halved (15.1% to 7.6%), which we did not look into, and no
  sizing or Vt lever was applied.
- The four-state reset check holds ``st_ready`` at 1. Figures on the SRAMs'
  typical-only views and on the partitions' abstracts are estimates.
- ``signoff/pending`` is empty, and no limit was found to misstate the requirements.
