==========================
Closure of the base, pass 1
==========================

This pass takes the base from signoff-2 (setup -3.439 ns at slow, run record in
``backend_frozen.rst``) towards sign-off. Each finding was fixed at its cause and judged at
placement, the tree or global route before a routed run was spent on it. Slack is at the slow corner
in ``func`` with the RC that sign-off uses there, unless a line says otherwise.

Correlation
-----------

The flow used to time the slow corner with the platform's nominal wire RC, while sign-off reads the
nominal extraction times 1.12 at slow and times 0.88 at fast. From 27da36d every stage estimates each
corner as sign-off extracts it (``flow/rc.tcl``): capacitance times 1.12 or 0.88, times 1.03 for the
measured ratio of extracted to estimated wire capacitance (515 nets of route-4, 0.72 to 1.24 from
10% to 90% of nets). On the frozen netlist's placed database (place of 2782f18, old flow) the worst
path reads -0.635 ns with these factors.

RTL
---

The error computation of signoff-2's worst path (``u_filter_lane.rounded_q`` through the slicer,
the subtraction and the saturation into ``error_q``, 22 stages) now forms the error to every
candidate level beside the slicer thresholds and selects it after them (f3588c2). The old and new
logic are equivalent (Yosys miter, SAT proof), the bench passes, and the path is 15 to 17 stages
with +0.27 ns at placement (place-6). Synthesis: 74,927 cells against 74,260.

The frozen netlist's deepest paths at slow, from its placed database (signoff RC, no repair):

=================================================================== ======= ========
Path                                                                Stages  Slack
=================================================================== ======= ========
``u_filter_lane.acc_carry_q`` to ``rounded_q`` (round and saturate) 16      -0.635
``u_readback.read_entry`` to ``u_scheduler.stage_first``            16      -0.625
``u_lms_lane.op_error`` to ``u_mult_qq.nibble0_reg``                28      -0.418
``u_deinterleaver.entry`` to ``g_channel.value``                    25      -0.311
``u_filter_lane.rounded_q`` to ``error_q`` (fixed)                  24      -0.295
=================================================================== ======= ========

After placement repair with margins (place-6) every one of them is positive, the LMS lane's nibble
products lead (25 to 28 stages, +0.07 ns), and they are left as they are in this pass.

Two functional faults were found and fixed in this pass: the readback of a channel that keeps
receiving held its passes and lost its frame (2f27ffa, bench-7), and the drop at a full pass queue,
which the specification did not list, is now stated (71195d2).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Change
     - Result
   * - place-6
     - RTL of f3588c2, sign-off RC, margin 0.4 ns, slew 1.5 ns, SRAM pin cells
     - +0.067 ns, TNS 0. 1,504 cells moved to macro pin edges, 224 pin buffers.
   * - cts-a
     - tree with buffers every 100 um
     - First try stopped (``divide by zero``): the SRAM pin step had buffered the decoder SRAMs'
       clock pins. Clock pins are left out since. Then insertion 3.765 ns, register spread 0.560 ns,
       -0.475 ns after repair.
   * - cts-b
     - buffers every 200 um
     - Insertion 3.465 ns, spread 0.492 ns, -0.215 ns. Kept.
   * - cts-c
     - cts-b with ``-balance_levels``
     - Identical to cts-b, dropped.
   * - route-b1
     - antennas before the timing repair
     - -0.828 ns at global route, -1.030 ns after 377 diodes and 194 jumpers. Stopped with
       ``EST-0104`` (parasitics after an incremental start).
   * - route-b2
     - repair_design with a 500 um wire limit, then antennas
     - -2.431 ns after repair_design, -3.420 ns after the antennas. Stopped.
   * - route-d
     - no wire limit, no antenna repair
     - repair_design -0.827 ns; setup repair reached +0.121 ns, then legalizing moved cells up to
       104.5 um and the rerouted nets gave -1.499 ns; hold repair -2.756 ns; a shift pass that read
       the shift SDC into the same session -13.1 ns. Stopped.
   * - place-e
     - ``set_placement_padding`` before global placement
     - Placement identical to place-6: the global placer takes its own ``-pad_left``/``-pad_right``.
       Stopped.
   * - place-7
     - one site of padding each side in global placement
     - +0.312 ns, TNS 0.
   * - cts-7
     - the tree on place-7
     - Insertion 3.447 ns at slow, register spread 0.562 ns (0.407 ns at fast), SRAM lead 0.440 to
       1.012 ns. +0.206 ns after repair, hold +0.127 ns slow, +0.050 ns fast.
   * - route-7
     - shift list after the tree in its own session, padding before global route, no antenna repair
       at global route, no wire limit
     - Shift: 19 hold and removal endpoints under 0.05 ns (fast -0.129 ns, typical -0.032 ns), 19
       delay cells. Global route -1.146 ns, repair_design -0.514, setup repair -0.049, hold repair
       -0.049 (hold +0.128 / +0.094 / +0.048 ns at slow / typical / fast), second pass +0.108 ns,
       TNS 0. Overflow 0 on every layer.

   * - route-7 (detailed)
     - route-7's global routes
     - 0 router markers after 17 min 21 s; 379 antenna nets, left to the ECO rounds.
   * - eco-7
     - route-7, ECO stage of 46a159d: extraction, shift list, repair, every signal net routed again
       from the guides, antenna rounds
     - Extracted before the ECO: +0.022 ns at slow, TNS 0, hold -0.034 ns slow (1 endpoint) and
       -0.049 ns fast (TNS -0.293 ns); shift -0.049 ns at fast, 103 endpoints under 0.05 ns. The ECO
       added 103 delay cells and 6 clock-pin buffers and changed 116 nets; at its global route +0.084
       ns, hold +0.116 / +0.051 ns. Detailed routing from the guides: 30,185 markers in the first
       pass, 0 at the end. Antenna rounds: 375, 21, 4 and 3 nets; 3 are left.
   * - place-8, cts-8, route-8
     - RTL of 2f27ffa (readback fix), flow of 4f3d558
     - Placement +0.339 ns; tree +0.204 ns, insertion 3.479 ns slow and 1.732 ns fast, register
       spread 0.532 / 0.342 ns; global route +0.087 ns, TNS 0, one hold endpoint left at -0.063 /
       -0.070 / -0.103 ns (slow / typical / fast); detailed routing 0 markers in 20 min 46 s, 411
       antenna nets.
   * - eco-8
     - route-8, ECO stage of 46a159d
     - Extracted before the ECO: +0.033 ns at slow, hold +0.014 ns slow and -0.032 ns fast; shift
       -0.032 ns at fast, 234 endpoints under 0.05 ns. 234 delay cells; at the ECO's global route
       +0.125 ns, hold +0.071 / +0.050 ns. Detailed routing from the guides: 0 markers. Antenna
       rounds from 414 nets.

Correlation of the stages on the same design (slow corner, worst setup slack, ns):

================================ ========= =========
Reading                          route-7   route-8
================================ ========= =========
Placement (after repair)         +0.312    +0.339
Clock tree (after repair)        +0.206    +0.204
Global route (after repair)      +0.108    +0.087
Routed, own extraction           +0.022    +0.033
================================ ========= =========

Findings from these runs:

- Lost slack at global route (route-4: -0.172 ns after repair, -1.270 ns at the end of the stage)
  comes from three steps, each now measured: antenna diodes placed from the global routes (-0.2 ns
  on route-b1, -1.0 ns on route-b2), buffering to a wire length limit with the global routes' own
  parasitics (-1.6 ns on route-b2), and legalizing the repair cells in full rows (up to 104.5 um of
  movement, -1.6 ns on route-d). The fixes: antennas are mended only after detailed routing on the
  real wires (ECO rounds), repair_design has no wire length limit, and global placement pads every
  cell so that the repairs find room.
- OpenSTA's ``read_sdc`` adds to the constraints already read, so a session that reads the shift
  SDC after the func SDC times a mix of both. Shift hold and removal are listed in a session of
  their own after the tree (``flow/route_shift.tcl``) and padded before global routing.

Whole sign-off run signoff-3
----------------------------

``signoff run signoff/merope_rx.toml --record`` on eco-8 after fill and GDS (the layout of 2f27ffa's
RTL, stages of 4f3d558, ECO stage of 46a159d), not a ``make signoff`` from a clean checkout. It took
3,514 s, 3,501 of them in DRC. The record failed only on the old ``merope_rx:record`` pending row
(``runs/signoff.csv`` was written), and antenna and slack on misses that the pending list did not yet
hold. Verdict:

::

   SIGNOFF FAIL merope_rx (not signed off): 25 passed; failed: antenna, slack, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

======================================== ======================== ==========================
Check                                    signoff-2                signoff-3
======================================== ======================== ==========================
Setup, func slow                         -3.439 ns, 770 endpoints +0.182 ns
Hold, func (slow / typical / fast)       +0.017 / +0.067 / -0.018 -0.285 / -0.125 / -0.049
Hold, shift (slow / typical / fast)      +0.032 / -0.039 / -0.094 -0.285 / -0.125 / -0.049
Removal, shift fast                      -0.033 ns                met
Slew at slow                             121 pins, worst 3.054 ns 73 pins, worst 3.14 ns
SRAM ``A_DOUT`` load, ``A_WEN`` slew     82.7 fF, 0.634 ns        within limits
Clock fanout                             16 on one buffer         within 8
Clock-pin slew at typical                2 pins, 174 ps           4 pins, 232.71 ps (a latch gate)
Antenna                                  clean                    2 nets
DRC, LVS, routing, IR drop               pass, 0.132%             pass, 0.105% VDD
Power on the workload                    134.7 mW                 134.9 mW
======================================== ======================== ==========================

The remaining hold misses are all scan inputs (``SCD``) of the deinterleaver's capture registers.
Before the ECO they held with +0.238 ns at slow on the same path. The ECO removed every signal wire,
clock nets included, and routed them again from its guides, which moved the gated capture clocks
0.47 ns later and the launching clocks 0.43 ns earlier. From 4d50973 the ECO keeps the clock wires it
does not touch. The slew misses are long nets that gained diodes in the antenna rounds after the last
slew repair, and the clock-pin miss is the lockup latch's ``GATE_N``, which the clock-pin repair did
not look at before 4d50973. Neither fix has been run yet.

Findings and outcomes
---------------------

1. Correlation: every stage estimates each corner with sign-off's RC (``flow/rc.tcl``). Global route
   read +0.087 ns and the routed layout +0.033 ns with the flow's own extraction (route-8); sign-off
   met setup on the same design after its ECO.
2. Margins: 0.4 / 0.3 / 0.2 ns at placement, tree and global route, derived in ``doc/plan.rst``
   (Timing margins by stage).
3. Error computation: restructured in the RTL (f3588c2); the deepest paths of the frozen netlist are
   listed above. Coverage 98.9% lines and 97.7% branches, mutants 30 of 30 and 19 of 20 on 2f27ffa.
4. Lost slack: antenna diodes from the global routes, a wire length limit, and legalizing repair
   cells in full rows; each removed at its cause (route-b1, route-b2, route-d, place-7).
5. Slew: a 1.5 ns flow limit and 20% capacitance margin from placement on. 73 pins remain, all
   from the late antenna diodes.
6. SRAM pins: capture registers and drivers at the pin edge, held within 60 um by the floorplan check;
   the pin limits pass in signoff-3.
7. Clock tree: fanout 8 everywhere and clock pins over 0.13 ns at slow buffered in the tree stage;
   insertion 3.48 ns at slow (3.39 in signoff-2), register spread 0.53 ns apart from the SRAM lead
   of 0.46 to 0.91 ns. Buffers every 200 um instead of 100 um cut 0.30 ns of insertion; level
   balancing changed nothing (cts-6c).
8. Shift: hold and removal are listed after the tree in a session of their own and padded before
   global routing, and again from the extraction in the ECO stage; removal in shift now passes.
9. ECO: the routed database comes to the ECO within its margins (+0.033 ns), the ECO is a few
   hundred delay cells and buffers, and routing every signal net again from the guides converges
   (0 markers) where patching did not (eco-1). Rerouting the clock nets is what broke hold.
10. Node units: the record and the plan give the cycle bound at six node units (776) and the count
    by kind.
11. ``lock_cells`` left the pending list.
12. ``scripts/power_sources.tcl`` writes the 850 source points (``make power-sources``).
13. The ``!pass_abort`` survivor is caught by ``test=backpressure`` (mutants-3); the reset
    synchronizer survivor by ``test=core_reset`` (mutants-4).

Not run: ``make signoff`` from a clean checkout at the commits of this pass, and the flow after
4d50973.


==========================
Closure of the base, pass 2
==========================

This pass reads signoff-3's misses to their causes, fixes them in the stage scripts (ca4a3e2) and
runs ``make signoff`` for both revisions from a clean checkout of that commit (run release-1,
below).

Causes found in signoff-3
-------------------------

- Slew: 68 of the 73 pins over 2.507 ns at slow are on one net, ``scan_mode``, driven straight from
  its port to 28 logic pins and 88 antenna diodes (``ANTENNA_44`` to ``ANTENNA_131``, added by the
  ECO's antenna rounds because the unbuffered net spans the die). The func constraints hold
  ``scan_mode`` at 0 by case analysis, and ``buffer_ports`` and ``repair_design`` skip a net held
  constant, so no stage buffered it, while sign-off's slew and capacitance report lists it (its port
  at 1.34 pF against 1.20). The flow's own report on the routed database lists it too. Fix:
  ``scan_mode`` is freed from case analysis for the port buffering and the electrical repair of the
  placement, tree, global-route and ECO stages (``electrical_free_ports`` in ``flow/settings.tcl``).
- Slew: the other 5 are SRAM ``A_BM`` pins of ``deint_bank0`` (0.61 to 0.70 ns against the macro's
  0.595 ns at slow), each driven by a ``nor2_1``. They were over the limit already on the routed
  database before the ECO (0.63 to 0.72 ns, eco-8), and the ECO's ``repair_design`` changed nothing:
  on the extracted routes it reports ``EST-0027`` (no estimated parasitics, wire load models) and
  found the nets met. Fixes: a 20% slew margin under every limit from placement on (these pins met
  0.595 ns at placement and not once routed), and in the ECO the driver of every pin still
  over its slew or capacitance limit is sized up to the next drive of its kind, in up to three
  rounds. Tried on signoff-3's routed database with its extraction (slow corner only, not routed
  afterwards): 7 drivers sized up (the four ``nor2_1``, two ``buf_1``, one scan flop), and every
  violation left was on ``scan_mode``.
- Antenna: the two nets left after three rounds (ratios 214.43 and 291.62 on Metal2) are ordinary
  logic nets; the rounds went 414, 16, 3, 2 nets. Up to five rounds now, ending when none is left.
- Hold and clock-pin slew: the fixes of 4d50973 (the ECO keeps the clock wires it does not touch;
  the clock-pin repair looks at latch gates) run for the first time in release-1.

The spine
---------

The floorplan's partial blockage on the spine (45% density) is honoured by global placement, but
legalization treats it as a full blockage: the base's placed database of signoff-3 has no cell in
the spine. In the final revision the estimator was therefore legalized out of the spine, east of it
(x 1,547 to 1,892 um, final-route-1). A first fence test kept the blockage and an exclusive region
of the same box: global placement put the fenced cells inside, and ``check_placement`` then failed
every one of them (``DPL-0004``, placed in rows); with the blockage removed and the region kept,
legalization kept all of them inside and the check passed (scratch session on the test's
global-placement database). ``flow/place.tcl`` now replaces the blockage by the fence in the final
revision only. Fence members: the 454 cells named ``u_noise.*`` and the unnamed logic that only
feeds them or only they feed, 1,523 cells and 38,634 um2 in all (run final-place-2, a placement
of the final revision's synthesized netlist with this flow; legalization and ``check_placement``
passed, and the run then stopped in the landing report).

The landing report read the fence's member list under the name ``members``, which the scan
stitching reuses for its chains. That stopped final-place-2 and, since the report ran whenever the
list was not empty, the placement of both revisions in the first release attempt (release-0, ca4a3e2,
``TypeError in method 'dbu_to_microns'`` after 25 minutes). From fc474a7 the fence's variables carry
their own names and the report runs only when a fence was made.

Placement with the new electrical repair
----------------------------------------

place-9 (base, flow of ca4a3e2 before the landing report fix, which does not touch the base): worst
slack +0.195 ns at slow against +0.339 ns for place-8, TNS 0, 284 slew violations found by the
last electrical repair (113 on place-8) and 3,299 buffers inserted (3,163).

Release run release-1
---------------------

``make signoff`` on a clean clone of fc474a7 (build folder empty), both revisions side by side
(``scripts/signoff_all.sh``): 12,800 s of wall time, status 1, then ``make views`` for the base.
``runs/signoff.csv`` is the file that this run's ``--record`` wrote (both revisions' rows).

Base revision: the stages ran through the GDS. Placement +0.195 ns, tree +0.115 ns, global route
+0.147 ns (hold -0.038 / -0.052 / -0.088 ns left to the ECO), detailed routing 0 markers; the
routed database extracted before the ECO read +0.001 ns at slow. The ECO added 103 shift delay
cells, 9 clock-pin buffers, 7 hold buffers, sized up 4 drivers, rerouted every signal net from the
guides to 0 markers, and ran five antenna rounds (411, 17, 1, 1, 1 nets; one left). Verdict:

::

   SIGNOFF FAIL merope_rx (not signed off): 26 passed; failed: antenna, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

======================================== ========================== ==========================
Check                                    signoff-3                  release-1
======================================== ========================== ==========================
Setup, func slow / typical / fast        +0.182 / +1.602 / +2.022   +0.341 / +1.566 / +2.002
Setup, shift slow                        +18.064                    +17.484
Hold, func slow / typical / fast         -0.285 / -0.125 / -0.049   -0.211 / -0.088 / -0.031
Hold, shift slow / typical / fast        -0.285 / -0.125 / -0.049   -0.210 / -0.088 / -0.031
Electrical (slew, capacitance, fanout)   73 slew pins               pass, 19 of 19 items
Clock-pin slew at typical                4 pins, 232.71 ps          7 pins, 261.69 ps
Antenna                                  2 nets                     1 net, ratio 202.89
DRC, LVS, routing, IR drop               pass, 0.105%               pass, 0.105% (1.26 mV)
Power on the workload                    134.9 mW                   134.9 mW
======================================== ========================== ==========================

Worst setup path at slow (sign-off's ``setup.rpt``): ``ld_word[3]`` to
``u_deinterleaver.deint_bank1.macro/A_ADDR[5]``, arrival 11.1186 ns, required 11.4598 ns, slack
+0.3411 ns. Worst hold path at slow, capture side (sign-off's ``hold.rpt``)::

   339.0345  0.5445  0.4449  2.7329 ^ eco_clock_slew_251121/X (sg13g2_buf_4)
    16.8221  0.1312  0.5223  3.2552 ^ u_deinterleaver.g_capture[2].u_clock_gate.cell/GCLK (sg13g2_slgcp_1)
                             3.8265 ^ u_deinterleaver.g_capture[2].value[43]$_DFF_PN0_/CLK
                    -0.2560  3.5788   library hold time
                            -3.3683   data arrival time (u_decoder.u_loader.buffer[43] Q to SCD)
                            -0.2105   slack (VIOLATED)

Causes of the misses, read from the routed database:

- Hold: the ECO's clock-pin repair put one ``buf_4`` (``eco_clock_slew_251121``) at the centroid of
  the flagged sinks of ``delaynet_5_core_clk``: the clock gates of ``g_capture[0]``,
  ``g_capture[2]`` and the write clock gate, up to 580 um apart. Its 339 fF load gives 0.54 ns of
  slew and about 0.5 ns more capture latency on those gates, and the scan inputs behind them miss
  hold. The ECO timed the new net without wire, so its own figures showed hold met (+0.089 ns at
  slow at its global route). The reported worst paths are all behind this buffer. Fix (4950955): a
  clock-pin buffer serves only sinks within the cluster diameter of each other; on release-1's
  routed database the repair then makes 14 buffers where it made 9 (scratch session, not routed).
- Clock-pin slew: the same cause; ``u_deinterleaver.g_queue[0]`` registers up to 190 um apart behind
  one ECO buffer (261.69 ps at typical). Same fix.
- Antenna: ``u_equalizer.u_scheduler.lt_error[52]`` at the input of the hold cell ``hold49566``
  (x 913 um), at the west edge of the spine's blockage; each round added a diode, legalized 68 to
  87 um north of the gate, and the ratio stayed at 202.89. Not fixed.
- Own checks: scan shift, four-state run and utilization (50.15%) pass; the clock report fails on
  ``writeback_hi``'s SRAM lead, 0.589 ns mean at slow against its band of 0.6 to 1.0 ns, and make
  stopped there, so the hold-cell report and the bad-case runs of the own checks did not run in
  this release run.

Final revision: its first global route ended with 29 overflowed edges at the mouths of the channel
between ``check_even`` and ``deint_bank0`` (``GRT-0116``), so the chain had no routed database: its
sign-off run passed lock, design, size, bench (16 of 16), coverage (98.9% lines, 97.8% branches)
and mutants (30 of 30, 19 of 20) and failed every layout check. ``make final-views`` was stopped by
hand, since it was building the same failed route again. From a61fe8c a first global route with
overflow is run again with less derating (``route_layer_adjustment_retry``).

Final revision, continued (run final-k): a61fe8c's route stage from release-1's final tree database
(placement and tree as in release-1, not a clean checkout), then ECO, GDS and the final sign-off
configuration against release-1's base database. Figures in the README and below.

Run final-k (final revision, not a clean checkout)
--------------------------------------------------

Route stage of a61fe8c on release-1's tree database of the final revision: the first global route
again ended with 29 overflowed edges, the second pass with less derating had none; global route
+0.043 ns at slow (hold +0.113 / +0.079 / +0.050 ns); detailed routing 0 markers. Extracted before
the ECO -0.385 ns at slow; the ECO (146 nets rerouted, three antenna rounds from 363 nets to none)
brought the flow's own extraction to +0.437 ns. ``signoff run signoff/merope_rx_final.toml`` against
release-1's base database was killed by the out-of-memory killer after 963 s (the sign-off process at
13 GB, with release-1's sign-off and views running beside it). The checks that printed before it:

- pass: lock, design, size, bench (16 of 16), structure, placement, antenna, crossings, grid,
  parasitics, electrical, corners, slack (42 of 42), macros, frozen (pins, pin_order and outline
  identical to the base), exceptions, constrained, sdc, gatesim, coverage, power, mutants, routing,
  equiv;
- fail: clocks, 5 clock pins over 150 ps at typical (173.19 ps at
  ``u_deinterleaver.g_queue[0].value[6]/CLK``), the same ECO buffer fault as the base's;
- not run: drc, lvs, ir, rtl, and the verdict and record.

Worst paths read from its timing reports (ns): setup func +0.401 slow, +1.611 typical, +2.017 fast;
shift +17.427, +18.162, +18.590; hold func +0.172, +0.131, +0.073; shift +0.224, +0.139, +0.073.
LVS, IR drop and the RTL comparison then ran alone (``signoff run --only lvs,ir,rtl``, run
final-k-only, 1,047 s): LVS clean (SRAMs as black boxes), IR drop 0.123% (1.47 mV), RTL comparison
pass; its verdict "SIGNOFF PARTIAL merope_rx_final (not signed off): 3 passed; not run: ..." lists the
rest as not run. DRC was not run on the final revision's layout.

Own checks on final-k's database: scan shift through 8 chains of 2,131 and 2,132 flops (17,052),
four-state run, utilization 50.73% of the core, hold cells (2 on macro inputs) pass; the clock
report fails on ``writeback_lo``'s SRAM lead (0.558 ns mean at slow). ``make views`` wrote 13 files
(``runs/views_final-k.txt``).

Since two sign-off runs side by side with a release run's other work went over the memory, the final
revision's sign-off run in ``make signoff`` now waits for the base's to end (the flows of the two
revisions still run side by side).


==========================
Closure of the base, pass 3
==========================

Causes read from release-1 and fixed before the second release run (release-2, 9348bdf):

- Own clock report, SRAM lead. The report runs on the tree stage's database (``CLOCK_DATABASE``), not on
  the routed one: release-1's figure of 0.589 ns for ``writeback_hi`` is a placement estimate, as is
  final-k's 0.558 ns for ``writeback_lo``. The tree stage held each macro's lead against the registers
  that capture its read data (0.763 ns for ``writeback_hi``), the report against every register at
  the macro's pins, those that drive its inputs too. The comment of ``sram_lead_target`` says the
  lead covers the macro's input hold, so the input drivers belong in the reference. From 9348bdf the
  tree stage collects the same registers as the report (fan-in start points of every input pin, fan-out
  end points of the read-data pins). Run cts-t: 9348bdf's tree stage on release-1's placed database
  (scratch build, 8 threads): the same register counts as the report for every macro (86 to 416),
  76 delay cells where release-1 had 82, setup +0.115 ns and hold +0.103 ns at slow as in release-1;
  the own clock report on its database passes at slow with leads of 0.693 to 0.912 ns (release-1:
  0.589 to 0.912 ns) and at fast.
- Antenna. The base keeps the spine's partial blockage through placement. Legalization treats it as a
  full blockage, so a cell added later beside the spine lands away from its pin: the diode for
  ``hold49566`` at the spine's west edge, 68 to 87 um from the gate, in each of the ECO's five rounds.
  From 9348bdf the route stage removes that blockage; the final revision has its exclusive fence
  there instead, which stays. Not tried before release-2.
- Hold and clock-pin slew: the clustering of 4950955 runs for the first time in release-2.
- ``make signoff``: the own checks run with ``-k``, so that a failing check no longer hides the
  others (release-1 stopped at the clock report), and neither the own checks nor the views run when
  a revision has no routed database (in release-1 they would have rebuilt the failed flow). Each
  chain builds its revision's views (``make views``, ``make final-views``): the final's while the
  base's sign-off run goes on, the base's while the final's does.

Release run release-2
---------------------

``make signoff`` on a clean clone of 9348bdf (build folder empty), both revisions side by side
(``scripts/signoff_all.sh``, now with the views and ``-k`` on the own checks): 19,313 s of wall time,
status 1.
``runs/signoff.csv`` is the file that this run's ``--record`` wrote (both revisions' rows).

Base revision. Placement +0.195 ns and tree +0.115 ns at slow, as in release-1 (the same database up
to the tree's SRAM lead, 76 delay cells where release-1 had 82); global route +0.100 ns (hold
-0.058 / -0.067 / -0.099 ns left to the ECO), detailed routing 0 markers; extracted before the ECO
-0.062 ns at slow. The ECO made 11 clock-pin buffers, each for sinks within 60 um of each other (3
for the three clock gates that release-1's one buffer served), sized up 3 drivers, rerouted every
signal net to 0 markers and ran five antenna rounds (399, 23, 2, 2, 1 nets; one left); the finish stage's own
extraction read +0.603 ns of setup at slow and +0.017 ns of hold at fast. Verdict:

::

   SIGNOFF FAIL merope_rx (not signed off): 26 passed; failed: slack, clocks; open: antenna; not applicable: frozen, rebuilt, levels, faults, record

======================================== ========================== ==========================
Check                                    release-1                  release-2
======================================== ========================== ==========================
Setup, func slow / typical / fast        +0.341 / +1.566 / +2.002   +0.387 / +1.554 / +1.995
Setup, shift slow / typical / fast       +17.484 or more            +17.836 / +18.431 / +18.764
Hold, func slow / typical / fast         -0.211 / -0.088 / -0.031   +0.115 / +0.117 / +0.063
Hold, shift slow / typical / fast        -0.210 / -0.088 / -0.031   +0.115 / +0.089 / +0.063
Electrical (slew, capacitance, fanout)   pass, 19 of 19             pass, 19 of 19
Clock-pin slew at typical                7 pins, 261.69 ps          met
Antenna                                  1 net, 202.89              1 net, 227.51
DRC, LVS, routing, IR drop               pass, 0.105%               pass, 0.105% (1.26 mV)
Power on the workload                    134.9 mW                   134.9 mW
Own checks                               clock report failed        all pass
======================================== ========================== ==========================

``slack`` and ``clocks`` fail only on the release commit's pending rows for release-1's hold and
clock-pin misses: "nothing fails under the pending row merope_rx:slack:hold/func/*: remove the
row", and the same for ``hold/shift/*`` and ``clocks:slew/*``. Every timing and clock item itself
passed. The rows are removed after the release.

Worst setup path at slow (sign-off's ``setup.rpt``): ``u_decoder.read_address[0]`` to
``u_decoder.gen_bank[1].gen_odd.posterior1_hi.macro/A_MEN`` through two ``buf_1`` repeaters of fanout
8, arrival 9.6054 ns, required 9.9924 ns, slack +0.3870 ns. Port budgets: ``fe_corr_*`` outputs
+2.013 ns setup at slow and +0.128 ns hold at fast; port skew 0.210 ns (``core_clk``, limit 0.5)
and 0.136 ns (``host_clk``, limit 0.6) at slow.

Own checks of the base (``make -k own-checks test-own-checks``): scan shift through 8 chains of
2,070 flops (16,560) PASS; four-state run PASS; utilization 50.15% of the core (75,016 cells,
1.4155 mm2, and 15 SRAMs, 1.9318 mm2) PASS; clock report PASS at slow (SRAM leads 0.693 to 0.912 ns,
``fe_`` registers -0.114 to -0.049 ns from the mean) and at fast; hold cells PASS (0 of 2,021 on
macro inputs); each check failed on its bad case. ``make views`` wrote 13 files
(``runs/views_release-2.txt``).

Final revision. Placement +0.220 ns at slow, the estimator's 1,523 fenced cells all in the spine
(x 922.56 to 1,135.68 um); the first global route had 17 congested edges and the second, with less
derating, none; global route +0.066 ns; extracted before the ECO -0.309 ns at slow; the ECO made 9
clock-pin buffers by cluster and two antenna rounds (362 and 13 nets; none left); the finish stage's own
extraction read +0.483 ns at slow, hold -0.025 ns at slow and +0.028 ns at fast (sign-off: +0.073 and
+0.062 ns). ``make final-views`` wrote 13 files while the base's sign-off run went on
(``runs/views_final_release-2.txt``). Verdict:

::

   SIGNOFF FAIL merope_rx_final (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

``clocks`` fails only on the release commit's pending row for final-k's clock-pin misses ("nothing
fails under the pending row merope_rx_final:clocks:slew/*: remove the row"). Worst slack (ns),
setup / hold: func slow +0.288 / +0.073, typical +1.595 / +0.087, fast +2.011 / +0.062; shift slow
+17.528 / +0.178, typical +18.216 / +0.136, fast +18.625 / +0.062. ``frozen``: pins, pin_order and
outline identical to release-2's base. DRC 0 markers, LVS clean, IR drop 0.123% (1.48 mV), power
135.3 mW, antenna 0 nets, electrical 19 of 19, coverage 98.9% / 97.8%, mutants 30 of 30 and 19 of
20. Port budgets: ``fe_corr_*`` +1.564 ns setup at slow, +0.128 ns hold at fast; port skew 0.339 ns
(``core_clk``) and 0.049 ns (``host_clk``) at slow.

Own checks of the final revision (``make -k final-own-checks``): scan shift through 8 chains of 2,131
or 2,132 flops (17,052), four-state run, utilization 50.73% (76,913 cells, 1.4542 mm2, with the SRAMs),
clock report at slow (SRAM leads 0.617 to 0.926 ns) and fast, hold cells (1 of 1,630 on macro
inputs): all pass.

Pending rows after release-2 (run check-head)
---------------------------------------------

``signoff/pending`` after the release lost the rows under which nothing failed in release-2 (the
base's hold in both modes and clock-pin slew, the final's clock-pin slew) and the base's antenna row
(see below). Run check-head: that configuration, ``signoff run --only slack,clocks`` of each
revision on release-2's databases (not a clean checkout, no record): "SIGNOFF PARTIAL merope_rx (not
signed off): 2 passed" (slack 42 of 42, clocks 16 of 16) and "SIGNOFF PARTIAL merope_rx_final (not
signed off): 2 passed" (slack 42 of 42, clocks 16 of 16).

Antenna, after release-2
------------------------

Release-2's base ECO ended its five antenna rounds as release-1's did (399, 23, 2, 2, 1 nets at their starts; one
left, ``u_equalizer.u_scheduler.lt_error[52]`` at ``hold49554/A``, Metal2 ratio 227.51 against 200),
with the spine's blockage gone. Read from its ECO database: the hold cell stands at x 912.96,
y 1345.68 um, between its driver (``lt_error[52]`` Q at y 1236) and its load (``op_error[20]`` D at
x 1009, y 1421); the Metal2 wire from y 1236.9 to 1360.8 at its input joins the driver only through
Metal3, and the net's five repair diodes stand at x 912.96 to 913.44, y 1413.72 to 1432.62 um: 68 to
87 um north in the same column, at the first free sites above and below the gate, while the sites
east of the cell were free. They join the net on Metal4 and protect nothing at the gate. So
``repair_antennas`` legalizes its diodes along the gate's column, and the blockage was not the cause.

Fix (``flow/antenna_diodes.tcl``, sourced by the ECO's antenna loop): after each round's
``repair_antennas``, every repair diode on a net that the round's report lists as violating, and that
stands more than 20 um (``antenna_diode_distance_max``) from the nearest violating gate of its net, is
put on that gate and legalized with every other cell locked; its net's wires go and the net is routed
again (incremental global route, then the round's detailed route).

- ant-t (scratch, on release-2's base ECO database): the first form moved every repair diode more
  than 20 um from the nearest gate of its net, 97 of them (up to 134.6 um, 38.6 um after): the net
  was mended, and three other nets went over the ratio (284.56, 217.74 and one more), their diodes now
  beside a gate that was not the violating one.
- ant-t2 (scratch, same database, one round of the loop as committed): 6 diodes of the one violating
  net moved from up to 97.4 um to 7.2 um from ``hold49554``; detailed routing 0 markers; check_antennas
  0 nets. Not yet run inside a whole ECO stage.

Release run release-3
---------------------

``make signoff`` on a clean clone of c2adbc8 (build folder empty), both revisions side by side, as
release-2 but with 74159db's antenna step and ``signoff/pending`` empty. Every stage up to the routed
database gave release-2's figures again (placement +0.195 ns, tree +0.115 ns, global route +0.100 ns
and routed -0.062 ns at slow for the base; placement +0.220, global route +0.066, routed -0.309 for
the final), so the runs repeat exactly at 8 threads and the ECO stage is the only step that
differs. It took 20,821 s (5 h 47 min) of wall time, status 1 (the ECO's antenna rounds of both
revisions and the heavier load of the scratch runs beside it made it 1,508 s longer than release-2).
``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

Base revision. The ECO made the same electrical fixes as release-2 (3 drivers sized up, 198 nets
rerouted) and then five antenna rounds with 74159db's diode step (399, 17, 3, 1, 1 nets at their
starts; 112, 26, 9, 5 and 6 diodes moved, some from 767 to 1,318 um away). One net was left: net29662,
which feeds three buffers (``place29661``, ``place29660``, ``sram_pin_buffer_10840473``) over a long
Metal3 wire. The finish stage's own extraction read +0.505 ns of setup at slow and +0.003 ns of hold.
Verdict:

::

   SIGNOFF FAIL merope_rx (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

"nets fail 1 nets break an antenna rule: net29662 on Metal3 at sram_pin_buffer_10840473/A (ratio
205.34, at most 200.00)". Every other check passed: setup (ns) func +0.291 slow, +1.548 typical,
+1.992 fast, shift +17.837, +18.433, +18.766; hold func +0.099, +0.109, +0.062, shift +0.101,
+0.086, +0.060; electrical 19 of 19, clocks 16 of 16, DRC 0 markers (5,354 s), LVS clean, IR drop
0.105% (1.26 mV), power 134.9 mW, coverage 98.9% / 97.7%, mutants 30 of 30 and 19 of 20. Worst setup
path at slow: ``ld_word[3]`` to ``u_deinterleaver.deint_bank2.macro/A_ADDR[8]``, 14 cells, the last
a ``mux2_1`` driving 253 fF in 1.416 ns, arrival 11.1283 ns, required 11.4191 ns, slack +0.2907 ns.
Own checks: scan shift 8 chains of 2,070 flops, four-state run, utilization 50.15%, clock report at
slow (``fe_`` registers -0.114 to -0.049 ns from the mean, SRAM leads 0.693 to 0.912 ns) and at
fast, hold cells 0 of 2,021 on macro inputs: all pass.

Final revision. Placement +0.220 ns at slow with the estimator's 1,523 fenced cells in the spine
(x 922.56 to 1,135.68 um); 17 congested edges on the first global route and none on the second;
global route +0.066 ns, routed -0.309 ns before the ECO. Five antenna rounds (362, 12, 4, 1, 1 nets;
106, 13, 17, 8 and 10 diodes moved, some from 1,711 um away) left one net; the finish stage's own
extraction read +0.485 ns of setup and -0.001 ns of hold at slow. Verdict:

::

   SIGNOFF FAIL merope_rx_final (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

"nets fail 1 nets break an antenna rule: sram_clock_west_net on Metal3 at sram_clock_delay_1/A
(ratio 592.93, at most 200.00)". Every other check passed, ``frozen`` among them (3 of 3: outline,
pins and pin order identical to release-3's base). Setup (ns) func +0.303 slow, +1.594 typical,
+2.010 fast, shift +17.493, +18.197, +18.610; hold func +0.099, +0.097, +0.060, shift +0.177,
+0.135, +0.060; electrical 19 of 19, clocks 16 of 16, DRC 0 markers, LVS clean, IR drop 0.124%
(1.48 mV), power 135.3 mW, coverage 98.9% / 97.8%, mutants 30 of 30 and 19 of 20, bench 16 of 16
(44,530 cycles, 517 per iteration). Own checks: scan shift 8 chains (17,052 flops), four-state run,
utilization 50.73%, clock report at slow (SRAM leads 0.617 to 0.926 ns) and fast, hold cells 1 of
1,630 on macro inputs: all pass. Release-2's final revision, with the antenna step of 9348bdf, had
no antenna net.

Cause of the last net, read from the rounds' reports: 74159db moved each far diode of a violating net
onto the nearest *violating* gate, measuring only to violating gates. A diode that stood beside
another, then passing, gate of the same net was far from the violating one, so it was taken away
from the gate it protected: in rounds 4 and 5 the violation moved between net29662's buffers
(``place29661`` at 272.16 on Metal3 before round 5, ``sram_pin_buffer_10840473`` at 205.34 after
it). The final revision shows the same pattern on ``sram_clock_west_net``, whose diodes were moved
from up to 1,711 um away.

Antenna after release-3 (runs ant-t3, eco-t3)
---------------------------------------------

Fix (be8d097, ``flow/antenna_diodes.tcl``): each violating gate gets a repair diode within 20 um; a
diode within 20 um of any gate of its net stays where it is, a diode out of reach of every gate of
its net is moved onto a violating gate that has none, and where the net has no such diode a new one
(``ANTENNA_eco_*``) is added beside the gate. Moved and added diodes are legalized with every other
cell locked, and their nets are routed again.

- ant-t3 (scratch, one round on release-3's base ECO database): net29662's violating buffer had no
  diode within reach; repair_antennas' new diode was moved from 30.7 um to 23.9 um (the nearest free
  site); detailed routing 0 markers; check_antennas 0 nets.
- ant-t3f (scratch, one round on release-3's final ECO database, be8d097's step): the violating gate
  of ``sram_clock_west_net`` (``sram_clock_delay_1/A``, 592.93 on Metal3) already had diodes within
  reach, joined on an upper metal, so nothing moved; repair_antennas' own diode mended it; detailed
  routing 0 markers; check_antennas 0 nets.
- eco-t3 (scratch: a clone of be8d097 with release-3's routed databases copied in, ``make eco finish
  gds`` at 8 threads, the thread count of ``make signoff``): the whole ECO stage on the base. Antenna
  rounds 399, 20, 3, 1, 1 nets at their starts (25, 7 and 1 diodes moved or added in the first
  three; in rounds 4 and 5 every violating gate already had a diode within reach and repair_antennas'
  own diode mended the last net, net32934 at ``place32931/A``, 362.28 on Metal2), and 0 after the
  fifth. The finish stage's own extraction: +0.607 ns setup and +0.052 ns hold at slow, +0.017 ns
  hold at fast. Sign-off checks on that database (``signoff run --only``, not a clean checkout, no
  record): antenna 1 of 1 and routing 6 of 6 pass (eco-t3-so1); slack 42 of 42, clocks 16 of 16 and
  electrical 19 of 19 pass (eco-t3-so2), with setup (ns) func +0.391 slow, +1.551 typical, +1.993
  fast, shift +17.844, +18.437, +18.769, and hold func +0.115, +0.117, +0.064, shift +0.115, +0.090,
  +0.063. LVS passes on it (eco-t3-so3, ``--only drc,lvs``); that run's DRC had not ended when the
  machine was shut down, and gave no result. The rest was not run on it.
- eco-t3 final (the same scratch clone at a1265e9, release-3's final routed database, its ECO,
  finish and GDS stages at 8 threads): antenna rounds 362, 15, 1 nets at their starts,
  0 after the third. The finish stage's own extraction read +0.478 ns of setup and -0.003 ns of hold
  at slow, +0.029 ns of hold at fast. Its sign-off check (``--only``) was cut off with the machine
  and gave no result.

Since every stage before the ECO repeats exactly, a clean ``make signoff`` of be8d097 or later
builds the base's ECO database of eco-t3. The base's antenna check is therefore expected to pass, but
no whole run from a clean checkout has shown it yet. The fifth round, then the last that
``eco_antenna_rounds`` allowed, was the one that ended it, so the limit is 8 from the next commit; the
loop stops as soon as no net is left, so a layout that is clean within five rounds is unchanged.

Release run release-4
---------------------

``make signoff`` on a clean clone of aa26614 (build folder empty, 8 threads), both revisions, with
be8d097's antenna step and a1265e9's round limit. Every stage up to the routed database gave
release-2's and release-3's figures again (base: placement +0.195 ns, tree +0.115 ns, global route
+0.100 ns, routed -0.062 ns at slow before the ECO; final: +0.220, +0.188, +0.066, -0.309), and the
ECO stage of each revision gave eco-t3's figures exactly, so the runs repeat at 8 threads.

Base revision. The ECO sized up 3 drivers, routed 198 nets again, and ran five antenna rounds (399,
20, 3, 1, 1 nets at their starts; 25, 7 and 1 diodes moved or added in the first three, farthest
33.0 um from its gate after; in rounds 4 and 5 every violating gate already had a diode within
20 um and ``repair_antennas``' own diode mended the net) with 0 nets after the fifth. The finish
stage's own extraction read +0.607 ns of setup and +0.052 ns of hold at slow, +0.017 ns of hold at
fast. Sign-off (``make signoff-run``, started at 15:38 UTC, verdict at 18:20 UTC; DRC was the last check,
3 of 3 items at 9,659 s). Verdict:

::

   SIGNOFF PASS merope_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run's ``--record`` wrote: its 15 base rows are release-4's,
the final's rows are still release-3's (the final's sign-off run had not ended when this was written).
The base's views, which its chain builds after the own checks, are not in this record.

========================================= ============================ ============================
Check                                     release-3                    release-4
========================================= ============================ ============================
Setup, func slow / typical / fast         +0.291 / +1.548 / +1.992     +0.391 / +1.551 / +1.993
Setup, shift slow / typical / fast        +17.837 / +18.433 / +18.766  +17.844 / +18.437 / +18.769
Hold, func slow / typical / fast          +0.099 / +0.109 / +0.062     +0.115 / +0.117 / +0.064
Hold, shift slow / typical / fast         +0.101 / +0.086 / +0.060     +0.115 / +0.090 / +0.063
Antenna                                   1 net, 205.34                pass, 0 nets
Electrical, clocks                        19 of 19, 16 of 16           19 of 19, 16 of 16
DRC                                       0 markers                    0 markers, 3 of 3
LVS, routing                              clean, 6 of 6                12 of 12, 6 of 6
IR drop (VDD), power                      0.105%, 134.9 mW             0.105%, 1.35e-01 W
Own checks                                all pass                     all pass (own-r4)
========================================= ============================ ============================

Worst setup path at slow (``runs/worst_path_release-4.txt``): ``u_decoder.read_address[0]`` to
``u_decoder.gen_bank[1].gen_odd.posterior1_hi.macro/A_MEN`` through 17 cells after the launching
flop, the last ``sram_pin_buffer_6540430`` (``buf_4``) at the macro's pin, arrival 9.5966 ns, required 9.9875 ns,
slack +0.3909 ns.

Own checks on release-4's base databases (run own-r4: ``make -k own-checks`` in the same clean clone
with its own output folder, ``OWN_BUILD=build/own_checks_r4``, while the sign-off run was in its
DRC; the base's chain runs them again after its sign-off run): four-state run PASS (193 words out,
0 unknown values); scan shift PASS through 8 chains (16,560 flops); utilization PASS, 50.15% of the
core (75,016 cells, 1.4155 mm2, and 15 SRAMs, 1.9318 mm2); clock report PASS at slow (``fe_``
registers -0.114 to -0.049 ns from the mean, SRAM leads with means of 0.693 to 0.912 ns) and at
fast; hold cells PASS (2,021 in the design, 0 on macro inputs).

Final revision. Placement +0.220 ns at slow, tree +0.188 ns, global route +0.066 ns after the
second pass, routed -0.309 ns before the ECO; the ECO routed 179 nets again and ran three antenna
rounds (362, 15, 1 nets at their starts; 19 and 3 diodes moved in the first two, farthest 49.7 um
after legalization), 0 nets after the third; the finish stage's own extraction read +0.478 ns of
setup and -0.003 ns of hold at slow, +0.029 ns of hold at fast. ``make final-views`` wrote 13 files
(``runs/views_final_release-4.txt``; the abstract with the pins' antenna values).

``make signoff`` runs the final revision's sign-off after the base's (memory), so its own run
started when the base's ended (18:20 UTC), as this record was written. To have the final's figures within the
session, the same configuration was also run on the same databases beside the base's sign-off run
(run r4-final-so: ``signoff run signoff/merope_rx_final.toml`` with its own ``--out``, no record).
It was stopped after 821 s, when the two sign-off runs together held 43 of the machine's 47 GB and
the base's run was at risk; by then 14 checks had passed and none had failed: lock, design, size,
bench (16 of 16), structure, placement, antenna (1 of 1, 0 nets), grid, crossings, macros,
parasitics, electrical (19 of 19), corners, slack (42 of 42). Worst slack (ns), read from that
run's ``setup.rpt`` and ``hold.rpt``: setup func +0.297 slow, +1.595 typical, +2.011 fast, shift
+17.491, +18.196, +18.610; hold func +0.097, +0.103, +0.063, shift +0.179, +0.137, +0.063. Its DRC,
LVS, IR drop, equivalence, gate simulation, mutants, coverage, ``frozen`` and the rest did not run.
