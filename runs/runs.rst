====
Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C) in ``func``
with 5% derates and the specification's uncertainty; before the clock tree the clocks are ideal.
Area is standard cells plus SRAMs unless the row says otherwise. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 8 9 7 8 6 17

   * - Run
     - Source
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-n8
     - RTL of e558e2c, flow of d47096d
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 73,764 cells, 3.324 mm2 (1.932 mm2 SRAM)
   * - synth-n6
     - same, NODE_UNITS = 6
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 71,277 cells, 3.289 mm2
   * - place-1
     - RTL of 827fecf, first flow scripts
     - placement
     - -1.692
     - -218.9
     - ``-``
     - ``-``
     - ``-``
     - core 6.64 mm2, 55.5% placed
   * - place-2
     - place-1 with chained repair buffers removed
     - placement
     - -0.975
     - -49.7
     - ``-``
     - ``-``
     - ``-``
     - 55.5%
   * - place-3
     - RTL of e558e2c, flow of d47096d
     - placement
     - -0.302
     - -5.16
     - ``-``
     - ``-``
     - ``-``
     - 50.0% synthesized, 55.5% placed
   * - freeze-synth
     - RTL of 54a799c (frozen), flow of c2acee3
     - synthesis and floorplan
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 74,260 cells, 3.345 mm2; core 3060.48 x 2184.84 um at 50.0%
   * - cts-1
     - placement of place-3
     - clock tree
     - -0.257 (after repair)
     - -1.9
     - +0.054 slow, +0.009 fast
     - ``-``
     - ``-``
     - SRAM lead 0.19 to 1.35 ns per macro
   * - cts-2
     - cts-1 with a delay per SRAM branch
     - clock tree
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - SRAM lead 0.751 to 0.840 ns
   * - route-1
     - cts-1, no repair after the tree
     - global route
     - -2.222
     - -169.5
     - -0.285 slow, -0.211 fast
     - 0
     - ``-``
     - 7.58 m wire
   * - route-2
     - cts-1 with repair at global route
     - detailed route
     - -0.742 at global route
     - -44.8
     - -0.081 slow, -0.097 fast
     - 0
     - 0 router markers
     - 7.58 m wire
   * - signoff-1
     - route-2, no ECO, fill and GDS
     - whole sign-off
     - -3.574 extracted
     - ``-``
     - -0.026 func fast, -1.666 shift slow
     - 0
     - 0 (DRC deck)
     - utilization with scan and tree 60%
   * - gatesim-freeze
     - synthesized netlist of 54a799c
     - gate simulation
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 12 of 12 runs pass from three random starts and all ones
   * - place-4
     - RTL of 54a799c, frozen outline, untimed global placement
     - placement
     - -0.523
     - -81.1
     - ``-``
     - ``-``
     - ``-``
     - frozen core, 50.0% synthesized
   * - place-5
     - place-4 with timing-driven global placement
     - placement
     - +0.009
     - 0.000
     - ``-``
     - ``-``
     - ``-``
     - repair added 5.8% area during placement
   * - route-3
     - place-4, tree of d7e8baa, repair at global route with a 500 um wire limit
     - global route
     - -0.208 after repair
     - -1.1
     - +0.007
     - 0
     - ``-``
     - ``-``
   * - route-4
     - RTL of 54a799c, flow of a5bab4c (clean checkout, inside signoff-2)
     - detailed route
     - -1.270 at global route; -2.795 extracted
     - -66.3 at global route; -382.9 extracted
     - +0.057 slow, +0.028 fast at global route
     - 0
     - 0 router markers
     - 7.10 m wire, 841,925 vias
   * - signoff-2
     - ``make signoff`` from a clean checkout of a5bab4c, 10,784 s
     - whole sign-off
     - -3.439
     - -613.9
     - -0.018 func fast, -0.094 shift fast
     - 0
     - 0 (DRC deck)
     - utilization with scan, trees and repair 60.75%; IR drop 0.132%; 134.7 mW
   * - eco-1
     - route-4, ECO stage of 3ba8c02
     - ECO repair and reroute
     - -0.569 after repair, before rerouting (bound from above)
     - -6.5
     - +0.052 slow, +0.050 fast, same reading
     - ``-``
     - 52 router markers from the 12th iteration on, not finished
     - 155 delay cells, 10 clock buffers, 322 repair buffers, 167 cells resized
   * - eco-2
     - route-4, ECO stage of 0fb8d71 (scaled extraction)
     - ECO repair and reroute
     - -1.186 after repair, before rerouting (bound from above)
     - -22.7
     - +0.059 slow, +0.050 fast, same reading
     - ``-``
     - 26,561 router markers after the first pass; stopped
     - 184 delay cells, 13 clock buffers, 324 repair buffers, 277 cells resized
   * - eco-1-routed
     - eco-1's global-route database, detailed route capped at 14 iterations (scratch session)
     - own extraction and timing
     - -1.875
     - -234.1
     - -0.013 func fast, -0.013 shift fast
     - ``-``
     - 52 router markers, 51 antenna nets
     - 761 setup endpoints under 0 at slow
   * - place-6
     - RTL of f3588c2, flow of 27da36d in progress (sign-off RC, margins, SRAM pin cells)
     - placement
     - +0.067
     - 0.0
     - ``-``
     - ``-``
     - ``-``
     - 1,504 cells moved to SRAM pin edges; 56% placed
   * - cts-6a
     - place-6, buffers every 100 um
     - clock tree
     - -0.475
     - -1.3
     - +0.133 slow, +0.050 fast
     - ``-``
     - ``-``
     - insertion 3.765 ns slow, register spread 0.560 ns
   * - cts-6b
     - place-6, buffers every 200 um
     - clock tree
     - -0.215
     - -0.7
     - +0.103 slow, +0.050 fast
     - ``-``
     - ``-``
     - insertion 3.465 ns slow, spread 0.492 ns
   * - cts-6c
     - cts-6b with -balance_levels
     - clock tree
     - -0.215
     - -0.7
     - +0.103 slow, +0.050 fast
     - ``-``
     - ``-``
     - identical to cts-6b
   * - route-b1
     - cts-6b, antennas before the timing repair
     - global route (stopped)
     - -1.030 after 377 diodes, 194 jumpers
     - -30.5
     - ``-``
     - 0
     - ``-``
     - stopped by EST-0104
   * - route-b2
     - cts-6b, 500 um wire limit, antennas
     - global route (stopped)
     - -3.420
     - -71.3
     - ``-``
     - 0
     - ``-``
     - repair_design alone -2.431
   * - route-d
     - cts-6b, no wire limit, no antenna repair
     - global route (stopped)
     - -1.499 after setup repair (+0.121 before legalizing)
     - -10.1
     - ``-``
     - 0
     - ``-``
     - legalizing moved cells up to 104.5 um
   * - place-7
     - RTL of 496d485, global placement padded one site each side
     - placement
     - +0.312
     - 0.0
     - ``-``
     - ``-``
     - ``-``
     - movable area 2.09 mm2 padded
   * - cts-7
     - place-7
     - clock tree
     - +0.206
     - 0.0
     - +0.127 slow, +0.050 fast
     - ``-``
     - ``-``
     - insertion 3.447 ns slow, spread 0.562 ns
   * - route-7
     - cts-7, flow of 4f3d558
     - global route
     - +0.108
     - 0.0
     - +0.128 slow, +0.094 typ, +0.048 fast
     - 0
     - ``-``
     - 19 shift delay cells before global route
   * - eco-7
     - route-7, ECO stage of 46a159d
     - ECO, routed again from the guides
     - +0.084 at the ECO's global route (+0.022 extracted before)
     - 0.0
     - +0.116 slow, +0.051 fast
     - 0
     - 0 router markers
     - 103 shift delay cells, 6 clock buffers; 3 antenna nets left
   * - place-8
     - RTL of 2f27ffa, flow of 4f3d558
     - placement
     - +0.339
     - 0.0
     - ``-``
     - ``-``
     - ``-``
     - 75,031 cells synthesized, 50.06%
   * - cts-8
     - place-8
     - clock tree
     - +0.204
     - 0.0
     - +0.103 slow, +0.050 fast
     - ``-``
     - ``-``
     - insertion 3.479 ns slow, 1.732 ns fast
   * - route-8
     - cts-8
     - global and detailed route
     - +0.087 global route, +0.033 extracted
     - 0.0
     - -0.063 slow, -0.103 fast (1 endpoint) at global route
     - 0
     - 0 router markers
     - 15 shift delay cells; 411 antenna nets
   * - eco-8
     - route-8, ECO stage of 46a159d
     - ECO, routed again from the guides
     - +0.125 at the ECO's global route
     - 0.0
     - +0.071 slow, +0.050 fast at its global route
     - 0
     - 0 router markers
     - 234 shift delay cells, 11 clock buffers, 8 hold buffers; 2 antenna nets left
   * - signoff-3
     - eco-8 through fill and GDS (46a159d), configuration of 3ba19b9
     - whole sign-off run
     - +0.182
     - 0.0
     - -0.285 slow, -0.125 typ, -0.049 fast (scan inputs)
     - 0
     - 0 (kit deck)
     - 73 slew pins, 4 clock pins, 2 antenna nets
   * - final-route-1
     - final revision, patch of 83b2620, flow of 46a159d
     - global route
     - +0.142
     - 0.0
     - +0.099 slow, +0.024 fast
     - 0
     - ``-``
     - estimator placed at x 1547 to 1892 um, east of the held spine
   * - place-9
     - RTL of 2f27ffa, flow of ca4a3e2 (scan_mode freed for the electrical repair, 20% slew margin)
     - placement
     - +0.195
     - 0.0
     - ``-``
     - ``-``
     - ``-``
     - 3,299 buffers in the last electrical repair (place-8: 3,163)
   * - final-place-2
     - final revision, flow of ca4a3e2 with the estimator fence
     - placement
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1,523 cells fenced to the spine, legalized and checked; stopped in the landing report
   * - release-0
     - clean clone of ca4a3e2, ``make signoff``
     - placement of both revisions
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - stopped after 25 minutes by the landing report's variable name (fixed in fc474a7)
   * - release-1
     - clean clone of fc474a7, ``make signoff`` (both revisions), ``make views``
     - whole sign-off run, base
     - +0.341
     - 0.0
     - -0.211 slow, -0.088 typ, -0.031 fast (scan inputs)
     - 0
     - 0 (kit deck)
     - 7 clock pins, 1 antenna net; electrical met; 12,800 s; views 13 files
   * - release-1 (final)
     - same run, final revision
     - global route
     - ``-``
     - ``-``
     - ``-``
     - 29 edges
     - ``-``
     - stopped at ``GRT-0116``; function checks of its sign-off run pass
   * - final-k
     - release-1's final tree database, route stage of a61fe8c, ECO, GDS, final sign-off
     - whole sign-off run, final revision (not a clean checkout)
     - +0.401
     - 0.0
     - +0.172 slow, +0.131 typ, +0.073 fast
     - 0 (second pass)
     - not run
     - sign-off killed (out of memory) after 963 s; 5 clock pins; LVS clean, IR 0.123% (final-k-only)
   * - cts-t
     - release-1's placed database, tree stage of 9348bdf (scratch build)
     - tree
     - +0.115
     - 0.0
     - +0.103
     - ``-``
     - ``-``
     - own clock report passes at slow, SRAM leads 0.693 to 0.912 ns (release-1: 0.589 to 0.912)
   * - release-2
     - clean clone of 9348bdf, ``make signoff`` (both revisions and their views)
     - whole sign-off run, base
     - +0.387
     - 0.0
     - +0.115 slow, +0.117 typ, +0.063 fast
     - 0
     - 0 (kit deck)
     - hold, clock pins and electrical met; 1 antenna net (227.51); own checks pass; views 13 files
   * - ant-t, ant-t2
     - release-2's base ECO database, one antenna round of 74159db (ant-t2) and of a first form (ant-t)
     - antenna round (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ant-t2: the last net clean, 0 router markers; ant-t: 3 other nets over the ratio
   * - check-head
     - release-2's databases, ``signoff/pending`` after the release, ``signoff run --only slack,clocks``
     - sign-off checks (not a clean checkout)
     - +0.387 (base), +0.288 (final)
     - 0.0
     - +0.063 (base), +0.062 (final), fast
     - ``-``
     - ``-``
     - slack 42 of 42 and clocks 16 of 16 pass for each revision without the stale rows
   * - release-2 (final)
     - same run, final revision
     - whole sign-off run, final revision
     - +0.288
     - 0.0
     - +0.073 slow, +0.087 typ, +0.062 fast
     - 0 (second pass)
     - 0 (kit deck)
     - frozen passes; clocks fail only on a stale pending row; own checks pass; views 13 files; 19,313 s for both
   * - lef-antenna-1
     - release-2's base final database, ``make views`` of 1b79786 (scratch build folder)
     - views (not a clean checkout)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 13 files; 164 signal pins of the abstract given antenna values (85 inputs, 0.109 to 2.902 um2 of gate; 79 outputs with their driver's diffusion); slow model setup +0.265, hold +0.060
   * - release-3 (base)
     - ``make signoff`` on a clean clone of c2adbc8 (74159db's antenna step, empty pending list)
     - whole sign-off run, base
     - +0.291
     - 0.0
     - +0.099 slow, +0.109 typ, +0.062 fast
     - 0
     - 0 (kit deck)
     - SIGNOFF FAIL on antenna only: net29662, 205.34 on Metal3 (the diode step moved diodes between the net's gates); own checks pass
   * - ant-t3
     - release-3's base ECO database, one antenna round of be8d097
     - antenna round (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - one diode moved 30.7 to 23.9 um; 0 router markers, 0 antenna nets
   * - eco-t3 (base)
     - release-3's base routed database, ``make eco finish gds`` of be8d097 at 8 threads; sign-off checks eco-t3-so1 to eco-t3-so3 (``--only``)
     - ECO stage and sign-off checks (scratch, not a clean checkout)
     - +0.391
     - 0.0
     - +0.115 slow, +0.117 typ, +0.064 fast
     - ``-``
     - not run
     - antenna rounds 399, 20, 3, 1, 1, then 0; sign-off antenna, routing, slack, clocks and electrical pass; LVS passes (eco-t3-so3); DRC cut off with the machine, no result
   * - ant-t3f
     - release-3's final ECO database, one antenna round of be8d097
     - antenna round (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - nothing moved (the gate had diodes within reach); 0 router markers, 0 antenna nets
   * - release-3 (final)
     - same run, final revision
     - whole sign-off run, final revision
     - +0.303
     - 0.0
     - +0.099 slow, +0.097 typ, +0.060 fast
     - 0 (second pass)
     - 0 (kit deck)
     - SIGNOFF FAIL on antenna only: sram_clock_west_net, 592.93 on Metal3; frozen passes; own checks pass; 20,821 s for both
   * - eco-t3 (final)
     - release-3's final routed database, the ECO, finish and GDS stages of a1265e9 at 8 threads
     - ECO stage (scratch, not a clean checkout)
     - +0.478 (own extraction)
     - ``-``
     - -0.003 slow, +0.029 fast (own extraction)
     - ``-``
     - not run
     - antenna rounds 362, 15, 1 nets, then 0; its sign-off check was cut off with the machine and gave no result
   * - release-4 (base)
     - ``make signoff`` on a clean clone of aa26614 (be8d097's antenna step, 8 rounds allowed)
     - whole sign-off run, base
     - +0.391
     - 0.0
     - +0.115 slow, +0.117 typ, +0.064 fast
     - 0
     - 0 (kit deck)
     - SIGNOFF PASS merope_rx (29 passed); antenna 0 nets after 5 ECO rounds; own checks pass (own-r4); verdict 7 h 22 min after the start
   * - release-4 (final)
     - same run, final revision
     - flow through views; sign-off run not started when recorded
     - +0.478 (own extraction)
     - ``-``
     - -0.003 slow, +0.029 fast (own extraction)
     - 0 (second pass)
     - ``-``
     - antenna 0 nets after 3 ECO rounds; 13 views
   * - r4-final-so
     - release-4's final databases, ``signoff run signoff/merope_rx_final.toml`` with its own ``--out``, no record
     - sign-off checks, final revision (stopped after 821 s for memory)
     - +0.297
     - 0.0
     - +0.097 slow, +0.103 typ, +0.063 fast
     - ``-``
     - not run
     - 14 checks passed, none failed (antenna 1 of 1, slack 42 of 42, electrical 19 of 19); DRC, LVS, IR, frozen not run
   * - own-r4
     - release-4's base databases, ``make -k own-checks OWN_BUILD=build/own_checks_r4`` in the same clone
     - own checks, base
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - four-state, scan shift (8 chains, 16,560 flops), utilization 50.15%, clock report at slow and fast, hold cells 0 of 2,021 on macro inputs: all pass
   * - s5a (base)
     - release-4's base routed database, ECO of 115f20f (input antenna diodes first, only changed nets rerouted) at 8 threads, beside s5a (final)
     - ECO stage (scratch)
     - +0.425 (own extraction, s5so)
     - 0.0
     - +0.045 slow, -0.017 fast (own extraction)
     - ``-``
     - ``-``
     - 398 input antenna nets, 28 after the route, then 2, 1, 0 in three rounds; 0 router markers; stage 6,593 s (release-4: 9,871 s)
   * - s5a (final)
     - release-4's final routed database, same ECO
     - ECO stage (scratch), write failed
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 346 input antenna nets, 11 after the route, 1, then 0 in two rounds, 5,214 s; ``eco.tcl`` edited while it ran, so its last command failed and no database was written
   * - s5b (final)
     - as s5a (final) in a copy of the tree, antenna_ratio_margin 30
     - ECO, finish, GDS (scratch)
     - -0.008 (own extraction)
     - -0.008
     - +0.022 slow, +0.043 fast (own extraction)
     - ``-``
     - ``-``
     - 581 input diodes as at margin 10; 11 nets after the route, 1, then 0; setup lost against release-4's +0.478
   * - s5so
     - s5a's base database, finish, GDS and ``signoff run signoff/merope_rx.toml`` (no record, memory sampled)
     - sign-off checks, base (stopped after 79 min)
     - +0.245
     - 0.0
     - +0.104 slow, +0.057 typ, +0.025 fast
     - ``-``
     - not ended
     - 26 checks passed, none failed (antenna, slack 42 of 42, electrical, clocks, LVS 12 of 12, IR, equivalence, RTL, gate simulation 24 of 24, mutants); DRC not ended; peak 26.4 GB
   * - pa-t
     - s5b's final database, four nets given a diode and rerouted by ``detailed_route -no_pin_access``
     - router test (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - OpenROAD stopped with signal 6 in ``GuideProcessor::genGuides``
   * - ci5
     - clean clone of 582b2fe, ``.ci/run`` with an empty HOME, beside s5so and s5b
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 2,929 s (function 474 s, flow 2,157 s, final-function 53 s, final-early 236 s)
   * - s5c
     - release-4's routed databases, ECO of fc3377d (input antenna diodes first, every data wire rerouted) in a copy of the tree, both revisions at 8 threads
     - ECO stage (scratch), second round running when recorded
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 50 (base) and 39 (final) antenna nets after the stage's route (release-4: 399, 362), 2 and 2 after the first round; route 48 and 50 min
   * - sr4
     - release-4's databases, ``signoff run --release`` in a copy of 3d4a644
     - sign-off at the release bars (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - stopped after 12 min with 5 checks passed, to free the machine for s5d
   * - s5d
     - release-4's routed databases, ECO, finish and GDS of 3d4a644 (fc3377d's ECO), both revisions at 8 threads
     - GDS (scratch)
     - +0.354 / +0.191 (own extraction, base / final)
     - 0
     - +0.045 / +0.010 (slow), +0.024 / +0.024 (fast)
     - ``-``
     - ``-``
     - ECO 1:28:01 and 1:28:25 (release-4 2:44:31, 2:11:05), two antenna rounds each: 398, 50, 2, 0 nets and 346, 39, 2, 0
   * - rel-t
     - s5d's databases, ``make signoff`` with ``signoff-run`` at ``--release --record``
     - sign-off (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own"
   * - s5so2
     - s5d's databases: the final's whole sign-off run, the base's every check but drc; no record
     - sign-off (scratch), stopped
     - +0.173 / -0.094 (base / final)
     - ``-``
     - +0.053 / +0.058 (fast)
     - ``-``
     - not run
     - final failed slack (3 endpoints) and electrical (9 pins over their slew, worst 2.916 ns against 2.507): fanout buffers that the ECO put on nets with diodes; base slack and electrical passed
   * - s5e
     - release-4's routed databases, ECO with the input diodes after the timing repair, finish and GDS, both revisions at 8 threads
     - GDS (scratch); the final's ECO stopped
     - +0.466 (base, own extraction)
     - 0
     - +0.039 (slow), +0.009 (fast)
     - ``-``
     - ``-``
     - base ECO 1:00:06, 1 buffer in 14 nets, 397, 36, 0 antenna nets in one round; final's route stopped with DRT-1231 on delaybuf_45_core_clk/X
   * - s5so3
     - s5e's base, every sign-off check but drc, no record
     - sign-off (scratch)
     - +0.247
     - ``-``
     - +0.050 (fast)
     - ``-``
     - not run
     - "SIGNOFF PARTIAL merope_rx (not signed off): 29 passed; ...; not run: drc"; own checks and views of the same layout pass
   * - s5f
     - release-4's routed database of the final, ECO of s5e with the route run again after DRT-1231, finish and GDS
     - GDS (scratch)
     - +0.512 (own extraction)
     - 0
     - -0.005 (slow), +0.043 (fast)
     - ``-``
     - ``-``
     - ECO 1:29:39 (two routes 1:04:00), 33 antenna nets after the route, 0 after one round; the rerun and the antenna round's route each left 5,354 router markers after 64 iterations and the stage went on (corrected: this row first said the rerun ended clean)
   * - s5so4
     - s5f's final, every sign-off check but drc, no record
     - sign-off (scratch)
     - +0.289
     - ``-``
     - +0.074 (fast)
     - ``-``
     - not run
     - failed parasitics and routing: clock net clknet_3_5__leaf_u_deinterleaver.u_write_clock_gate.gated_clk open after the rerun; slack, electrical, frozen, mutants, equivalence passed
   * - ci6
     - clean clone of 814e019, ``.ci/run`` with an empty HOME
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 1,673 s (function 327 s, flow 1,139 s, final-function 32 s, final-early 169 s, own-check cases 5 s)
   * - t1
     - clean clone of b0ed63e, ``make signoff`` (``--release``), empty build link, 8 threads, new machine
     - release run (attempt, no recording runs before it)
     - see ``runs/t1_stages.rst``
     - 0 (final: one clock net open)
     - ``-``
     - ``-``
     - not run (extra rules not at ``--release``)
     - 9,478 s; base "SIGNOFF PASS merope_rx: 30 passed"; final "SIGNOFF FAIL ... failed: routing, lvs, parasitics" (one open clock net)
   * - x1
     - t1's routed database of the final, ``flow/eco.tcl`` with probes, stopped after the input antenna step
     - debug (scratch)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``repair_antennas`` gives wires to nets whose wires the stage had removed; the route keeps them on clock nets
   * - ci8
     - clean clone of 1add07c, ``.ci/run`` with an empty HOME
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 997 s
   * - rec-1
     - clean clone of bb103b8, ``make record`` (``--record``, every rule), empty build link, 8 threads
     - recording runs, both revisions
     - base +0.279, final +0.263
     - 0
     - base +0.095, final +0.102 (slow); +0.047, +0.070 (fast)
     - 0
     - 0 markers with the extra rules, both
     - 13,744 s; "SIGNOFF PASS merope_rx: 28 passed"; "SIGNOFF PASS merope_rx_final: 29 passed"; peak 43.2 GB with both sign-off runs
   * - d1
     - clean clone of bb103b8 with rec-1's databases through the route stage, ``make gds final-gds``, 8 threads each, then the layout checks
     - ECO, finish and GDS built again
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - both revisions' GDS and DEF equal to rec-1's digests in ``runs/layouts.txt``; ECO 2,559 s and 2,027 s to the antenna check
   * - lock-1
     - 4fb7340 in the repository's checkout, ``signoff run --only lock`` for each configuration
     - lock
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "PASS lock 2 of 2" (base), "PASS lock 1 of 1" (final)
   * - ci9
     - clean clone of 4fb7340, ``.ci/run`` with an empty HOME, beside rec-1's final sign-off run
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 1,176 s (function 269 s, flow 728 s, final-function 28 s, final-early 146 s, own-check cases 4 s)
   * - ci10
     - clean clone of f29e3a4, ``.ci/run`` with an empty HOME, nothing beside it
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 972 s (function 221 s, flow 632 s, final-function 20 s, final-early 95 s, own-check cases 3 s)
   * - release-5
     - clean clone of 17b789e beside the repository's checkout, ``make signoff`` (``--release``), empty build link, 8 threads, nothing beside it
     - release run, both revisions
     - base +0.279, final +0.263
     - 0
     - base +0.095, final +0.102 (slow); +0.047, +0.070 (fast)
     - 0
     - 0 markers without the extra rules (``--release``), both
     - 9,015 s; "SIGNOFF PASS merope_rx: 30 passed"; "SIGNOFF PASS merope_rx_final: 31 passed"; both layouts equal to rec-1's digests; peak 25.6 GB
   * - ci11
     - clean clone of 451a402, ``.ci/run`` with an empty HOME, nothing beside it
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 916 s (function 213 s, flow 582 s, final-function 17 s, final-early 99 s, own-check cases 3 s)
   * - w1
     - clone of 74f2b83 with ``eco_reroute_all 0`` in the clone only, release-5's base databases through the route stage, ``make -o build/flow/route/merope_rx.odb finish gds``, then ``signoff run --only parasitics,slack,corners``; 8 threads, nothing beside it
     - ECO keeping the route stage's wires (scratch)
     - +0.223 (release-5: +0.279)
     - 0
     - +0.071 slow, +0.031 fast (release-5: +0.095, +0.047)
     - ``-``
     - ``-``
     - ECO 1,254 s to the antenna check (release-5: 2,450 s), 1 antenna round (2); own extraction hold at fast -0.012 ns on 7 scan-input endpoints; "SIGNOFF PARTIAL" (3 checks run, 3 passed)
   * - ci12
     - clean clone of 1e89f0d, ``.ci/run`` with an empty HOME, nothing beside it
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 1,038 s (function 231 s, flow 672 s, final-function 20 s, final-early 110 s, own-check cases 4 s)
   * - s11a
     - working checkout, flow of 4d1fe4d (spares, decaps, ECO of f097889), 8 threads, stages by ``make``
     - place to ECO (scratch)
     - base +0.195 place, +0.173 tree, +0.188 global route; final +0.147, +0.218, -0.004
     - 0
     - +0.050 fast at global route, both
     - base 0; final 89 on the first pass, 0 on the second
     - 0 router markers
     - base 90 spare clusters, 77,098 decaps (0.894 mm2); final 115 clusters, 79,426 decaps (0.919 mm2); base ECO 2,516 s, 1,332 nets routed
   * - rec-2
     - ``make record`` of 4d1fe4d in a clone beside the checkout, with s11a's build copied in; base only (the final's chain stopped in its ECO)
     - sign-off with every rule (base)
     - +0.394 (release-5: +0.279)
     - 0
     - +0.077 fast (+0.047)
     - 0
     - 0 with the extra rules
     - "SIGNOFF FAIL merope_rx: 28 passed; failed: clocks" (191.79 ps of clock-pin slew at typical on a flop that legalization moved 174 um); 136.51 mW, decap leakage 0.0547 mW
   * - s11b
     - working checkout, flow of fb77b11 on s11a's routed databases, 8 threads
     - ECO, finish, GDS (scratch)
     - own extraction base +0.523, final +0.302
     - 0
     - own extraction base +0.054 fast, final +0.039 fast and -0.028 slow
     - ``-``
     - 0 router markers, 0 antenna nets after 2 rounds each
     - ECO base 2,373 s (1,332 nets routed, 16 sized cells set back), final 2,607 s (1,155 nets, 25 set back)
   * - so-s11b
     - ``signoff run --only parasitics,corners,slack,clocks,electrical`` on s11b, each revision
     - sign-off timing and electrical (scratch)
     - base +0.337, final +0.167 (worst over modes and corners)
     - 0
     - base +0.077, final +0.070
     - ``-``
     - ``-``
     - base: clocks 16 of 16, electrical FAIL on deint_bank0 A_BM[54] and [55] (0.6015 ns against 0.5952 at slow); final: all 5 checks pass
   * - ci13
     - clean clone of fb77b11, ``.ci/run`` with an empty HOME
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed" after 876 s (function 210 s, flow 556 s, final-function 17 s, final-early 89 s, own-check cases 3 s)
   * - fn-base, fn-final
     - working checkout at e032915, ``signoff run --only lock,design,bench,coverage,mutants``, each revision
     - function (RTL of the host-link repair)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - both pass 5 of 5 checks; bench 12 of 12 runs (bench-8); mutants 2 of 2 items in 320 s (base) and 385 s (final), survivor 99 as before
   * - ci14
     - clean clone of 711046c, ``.ci/run`` with HOME unset, beside the base's recording run rec-3
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed", the steps 1,467 s together (function 265 s, flow 738 s, final-function 349 s with the final's mutants, final-early 110 s, own-check cases 5 s)
   * - rec-3
     - ``make record`` of d3715d1 in a clean clone beside the checkout, 8 threads a chain
     - place to sign-off with every rule
     - base +0.388 place, +0.240 tree, +0.169 global route, +0.477 own extraction; final +0.298, +0.217, +0.102, +0.672
     - 0
     - own extraction +0.041 fast (base), +0.026 fast (final)
     - 0
     - ``-``
     - stopped in the base's DRC: grid, routing and LVS failed on set-back cells left upside down (fixed in b453b42); electrical 19 of 19, slack 42 of 42, clocks 16 of 16
   * - rec-4
     - ``make record`` of b453b42 in rec-3's clone, from the ECO on, 8 threads a chain
     - ECO to sign-off with every rule
     - base +0.461 (worst over modes at slow; rec-1 +0.279)
     - 0
     - base +0.076 fast (rec-1 +0.047)
     - 0
     - 0 with the extra rules (base)
     - base "SIGNOFF PASS merope_rx: 29 passed", 135.77 mW, digests recorded; final's views and own checks pass, its sign-off stopped before it ended
   * - rec-5
     - ``make final-record-run`` then ``make final-layout-record`` of 8a4b00b in rec-3's clone, on the final layout that rec-4 built from b453b42
     - final's sign-off with every rule
     - final +0.481 (worst over modes at slow; rec-1 +0.263)
     - 0
     - final +0.064 fast (rec-1 +0.070)
     - 0
     - 0 with the extra rules (final)
     - final "SIGNOFF PASS merope_rx_final: 30 passed", 136.87 mW, digests recorded
   * - ci15
     - clean clone of 05d4352, ``.ci/run`` with HOME unset, at nice 19 beside the release run release-6
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed", the steps 4,322 s together (function 252 s, flow 2,130 s, final-function 1,353 s with the final's mutants, final-early 579 s, own-check cases 7 s), slow beside release-6's route and ECO
   * - release-6
     - ``make signoff`` on a clean clone of 05d4352, empty build folder, 8 threads a chain, ci15 beside its place to ECO stages
     - synthesis to sign-off at ``--release``, both revisions
     - base +0.461, final +0.481 (equal to rec-4 and rec-5)
     - 0
     - base +0.076 fast, final +0.064 fast
     - 0
     - 3 of 3 without the extra rules
     - "SIGNOFF PASS merope_rx: 30 passed", "SIGNOFF PASS merope_rx_final: 31 passed", GDS and DEF equal to the recorded digests, 10,042 s: release 1.1
   * - ci16
     - clean clone of 351a4af, ``.ci/run`` with HOME unset, alone on the machine
     - CI
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - "ci: 6 passed, 0 failed", 1,934 s (function 312 s, flow 1,028 s, final-function 393 s, final-early 193 s, own-check cases 7 s)
   * - release-7
     - ``make signoff`` on a clean clone of 351a4af, empty build folder, 8 threads a chain, nothing beside it
     - synthesis to sign-off at ``--release``, both revisions
     - base +0.461, final +0.481 (equal to release-6)
     - 0
     - base +0.076 fast, final +0.064 fast
     - 0
     - 3 of 3 without the extra rules
     - "SIGNOFF PASS merope_rx: 30 passed", "SIGNOFF PASS merope_rx_final: 31 passed", GDS and DEF equal to the recorded digests, every report figure equal to release-6's, 12,578 s: release 1.2
