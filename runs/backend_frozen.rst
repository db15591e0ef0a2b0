=======================================
Frozen design to GDS and sign-off runs
=======================================

The frozen RTL (54a799c) went through the whole flow twice in this record:

- signoff-2: ``make signoff`` from a clean checkout of a5bab4c, in one piece: synthesis, floorplan,
  placement with scan, clock trees, routing (route-4), the ECO stage of that commit (antenna rounds
  only), fill, GDS, ``signoff run signoff/merope_rx.toml`` whole, and the project's own checks.
- eco-1 and signoff-3: the ECO stage of 3ba8c02 (timing repair on the routed database) on route-4's
  routed database, then fill, GDS and a second whole sign-off run.

Every run used 8 threads for the flow (7 for eco-1, which ran beside the sign-off run of signoff-2).

make signoff from a clean checkout (signoff-2)
----------------------------------------------

A clean clone of a5bab4c with an empty build folder ran ``make signoff NUM_THREADS=8`` in one piece.
``build/signoff/merope_rx.time`` reads:

::

   10784 s wall time of make signoff, status 1
   a5bab4c README: CI figure at c214025 and the commit the README describes

.. list-table:: Stages of signoff-2 (wall clock)
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 1
   * - placement with scan
     - 7
   * - clock trees and repair
     - 12
   * - routing (global route, repair, antennas, detailed route)
     - 70
   * - ECO stage of a5bab4c (extraction, one antenna round)
     - 16
   * - fill, outputs, GDS and picture
     - 2.5
   * - ``signoff run signoff/merope_rx.toml`` whole (DRC 67 minutes of it)
     - 67
   * - own checks and their bad cases
     - 4.5

The sign-off run ended with:

::

   SIGNOFF FAIL merope_rx (not signed off): 19 passed; failed: gatesim, rtl, macros, grid, antenna, ir,
   lvs; open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Each of the seven checks under "failed" failed on one item only, the tool's ``pending/*`` item: the
pending list still held a row from signoff-1 under which nothing failed any more ("nothing fails under
the pending row ...: remove the row"). The rows are removed. Every other miss was on the pending list.

.. list-table:: Checks by class (signoff-2)
   :header-rows: 1

   * - Class
     - Result
   * - setup
     - func slow -3.439 ns, 770 of 34,362 endpoints, 613.9 ns in all (filter lane ``rounded_q`` to
       ``error_q``); typical and fast met; shift met at every corner
   * - hold
     - func fast -0.018 ns (1 endpoint, a scan input); shift typical -0.039 ns (5 endpoints) and fast
       -0.094 ns (13 endpoints) on the host FIFO Gray pointers into their first synchronizer stage
   * - recovery and removal
     - shift fast removal -0.033 ns, ``core_rst_n`` to the core reset synchronizer (2 endpoints)
   * - electrical
     - slow: 121 slew pins (worst 3.054 ns against 2.507), 2 capacitance pins (SRAM ``A_DOUT``,
       82.7 fF against 64); typical: SRAM ``A_WEN``/``B_WEN`` slew 0.634 ns against 0.476; every
       corner: ``clkbuf_0_u_deinterleaver.pool_clk`` at fanout 16 against 8
   * - clocks
     - 2 clock pins over 150 ps at typical (174 ps); port skew and tree pass
   * - routing
     - pass: 0 router markers, 0 global-route overflow (route-4), no open or short
   * - antenna
     - pass (one ECO round had left 0 nets)
   * - DRC
     - pass, 0 markers (kit deck, main and extra rules; density not checked)
   * - LVS
     - pass (SRAMs as black boxes)
   * - IR drop
     - pass, 0.132% (1.59 mV) with sources at the assumed TopMetal2 crossings (440 VDD, 410 VSS points)
   * - power
     - 134.7 mW on the workload (clock network 61.0 mW, SRAMs 12.1 mW)
   * - equivalence, RTL
     - pass (scan_en held at 0)
   * - crossings, gate simulation, structure, macros, grid, placement, sdc, constrained, exceptions,
       corners, parasitics
     - pass
   * - record
     - open: ``runs/signoff.csv`` not written

.. list-table:: Worst slack by mode and corner, signoff-2 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -3.439
     - +0.017
   * - func
     - typical
     - +1.537
     - +0.067
   * - func
     - fast
     - +2.037
     - -0.018
   * - shift
     - slow
     - +17.863
     - +0.032
   * - shift
     - typical
     - +18.456
     - -0.039
   * - shift
     - fast
     - +18.776
     - -0.094

Other figures of the run: 105,289 placed cells, utilization 60.75% of the core with scan, trees and
repair; 7.10 m of wire and 841,995 vias; core clock latency 3.393 ns at slow, skew 0.704 ns, port
skew 0.367 ns, worst clock-pin slew 174 ps; coverage 98.8% of lines and 97.6% of branches; mutants
29 of 30 and 18 of 20 in control logic.

Own checks in the same ``make signoff`` (all pass):

::

   scan shift: PASS 8 chains, 16558 flops
   four state: PASS (5 host words accepted, 193 words out, 1 correction, 0 unknown values)
   utilization: PASS 50.11% of the core, within 49.5% to 54%
      (74245 standard cells 1.4129 mm2, 15 SRAMs 1.9318 mm2, core rows 3060.48 x 2181.06 um)
   clock report: 74 fe_ registers at slow, offset from the core_clk mean -0.079 to -0.028 ns, limit 0.300
   clock report: 74 fe_ registers at fast, offset from the core_clk mean -0.062 to -0.014 ns
   clock report: SRAM lead at slow, mean per macro 0.738 to 0.887 ns (least register 0.551 ns)
   hold cells: PASS 19 on macro inputs, limit 200 (2098 in the design)

The own clock report measures each SRAM's lead against the registers that capture its read data; the
flow's report at the tree stage (before routing) gave 0.769 to 0.850 ns.

Routing (route-4)
-----------------

Placement repeated place-5 exactly (+0.009 ns at slow, TNS 0). The tree stage put the SRAM clock pins
0.769 to 0.850 ns ahead of the registers at their read-data pins at slow (flow report; 90 delay cells)
and delayed the host clock root by 6 delay cells until ``core_clk`` led ``host_clk`` by 0.088 ns at
slow. After the tree and its repair: setup -0.275 ns at slow, hold +0.078 ns slow and +0.045 ns fast,
60% of the core.

Global route ended without overflow (Metal2 47.2%, Metal3 43.5%, Metal4 22.2%, Metal5 13.2%). Repair
at global route inserted 2,841 buffers on 1,820 nets (slew, capacitance and wires over 500 um) and
took setup from -1.022 ns to -0.172 ns on the global routes; after hold repair and 373 antenna diodes
(beside 1,759 diodes at the SRAM pins) the stage read -1.270 ns at slow (TNS -66.3 ns). Detailed
routing converged in 37 minutes (33,052 markers after the first pass, 0 at the end), 7.10 m of wire
and 841,925 vias.

The extracted timing (nominal rules) read -2.792 ns at slow with 383 ns of TNS. The worst path runs from
the filter lane's rounded output through the equalizer's error computation, 22 cells of drive 1, into
``error_q``:

::

   u_equalizer.u_filter_lane.rounded_q[12]/Q -> u_equalizer.error_q[9]/D     -2.79 ns, 22 stages
   placement estimate on the same routed database:                            -1.76 ns
   capacitance of _092814_/Y: 0.058 pF estimated, 0.080 pF extracted (slew 1.01 ns)

Over 515 sampled nets the extracted wire capacitance is 0.97 times the placement estimate (10% to 90%
of nets: 0.72 to 1.24), so the estimate is not low on average. The paths that fail are long chains of
weak cells whose nets are among the ones that came out longer than estimated, with slews near 1 ns, and
the error registers sit about 400 um from the filter lane's logic.

ECO stage
---------

The ECO stage of a5bab4c only mends antennas. From 3ba8c02 it also repairs timing on the routed
database, as a scripted round:

1. ``eco_shift.tcl`` times the routed layout in ``shift`` (slow and fast) and lists every hold and
   removal endpoint under 0.05 ns. On route-4: 155 endpoints with one nominal extraction (flow of
   3ba8c02), 184 with the scaled extractions (flow of 0fb8d71); worst -0.132 ns at fast.
2. ``eco.tcl`` pads each listed pin with ``sg13g2_dlygate4sd3_1`` cells (0.24 ns each at fast),
   unless the pin also ends a ``func`` path without setup room for them; buffers clock pins whose
   slew is over 0.13 ns at the slowest corner (10 on route-4, 11 with the scaled extraction); from
   0fb8d71 splits clock nets over fanout 8 (``clknet_0_u_deinterleaver.pool_clk``, 16 sinks, over two
   ``sg13g2_buf_8``); then ``repair_design``, ``repair_timing -setup`` and ``-hold`` in ``func`` with
   the typical corner loaded for the SRAM pin limits.
3. Unchanged cells stay locked while new and resized cells are legalized; the wires of every net
   whose pins changed or moved are removed, global routing finishes incrementally, detailed routing
   and antenna rounds follow.

From 0fb8d71 the extraction is written three times: nominal for typical, and with the capacitance
scaled by 1.12 and 0.88 for slow and fast, as the sign-off timing scales the flow's rules (its note:
"IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88"). On
route-4 the scaled slow corner reads -3.624 ns against -2.792 ns nominal and -3.439 ns at sign-off.

.. list-table:: ECO runs on route-4
   :header-rows: 1

   * - Run
     - Flow
     - Routed, extracted (slow)
     - After repair, before rerouting (slow)
     - Cells added
   * - eco-1
     - 3ba8c02
     - -2.792 ns, TNS -383.3 (nominal)
     - -0.569 ns, TNS -6.5
     - 155 delay, 10 clock, 322 repair buffers; 167 cells resized up
   * - eco-2
     - 0fb8d71
     - -3.624 ns, TNS -784.9 (scaled)
     - -1.186 ns, TNS -22.7
     - 184 delay, 13 clock, 324 repair buffers; 277 cells resized up

The slack after repair is read with the extraction on unchanged nets and no wire on new ones, so it
is a bound from above. ``repair_timing`` resized cells and inserted no buffer on the routed database.

Detailed routing after the ECO (eco-1)
--------------------------------------

The first pass of detailed routing after eco-1's changes found 19,123 markers, and the passes went down
to 52 by the 12th iteration and stayed there:

::

   19123 7498 6378 3098 1907 1370 789 418 406 277 147 123 53 52 52 52   (iterations 0 to 15)

Each late iteration took about 1.8 minutes on 7 threads, so the run was stopped in its 16th iteration
(the limit is 64) and detailed routing was run again from the database that eco-1 had saved after
global routing, in a scratch session (not part of the flow) on 14 threads capped at 14 iterations. It
gave the same marker counts as on 7 threads (19,123, 7,498, 6,378, 3,098 in its first four
iterations, about 10 minutes each) and ended at its cap with 52 markers and 51 nets over an antenna
rule, after 88 minutes.

That unfinished layout was extracted with ``flow/extract.tcl`` (scaled for slow and fast) and timed in
``func`` and ``shift`` in scratch sessions, not by the sign-off command (run eco-1-routed):

.. list-table:: eco-1 after detailed routing (52 markers left), own extraction and timing (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (TNS)
     - Hold
   * - func
     - slow
     - -1.875 (-234.1, 761 endpoints)
     - +0.047
   * - func
     - typical
     - +1.232
     - +0.006
   * - func
     - fast
     - +1.748
     - -0.013
   * - shift
     - slow
     - +16.977
     - +0.047
   * - shift
     - typical
     - +18.223
     - +0.006
   * - shift
     - fast
     - +18.632
     - -0.013

Against route-4 read the same way (-3.624 ns, TNS -784.9 ns at slow) the ECO roughly halves the worst
setup slack and cuts TNS by 70%, and the shift hold misses on the pointer synchronizers are gone; the
same number of endpoints still fail, by less.

The ECO's changes (about 500 new cells and 167 resized, 854 nets rerouted) disturb the routing of the
whole die: the first pass finds more markers than half of a full route's first pass (33,052 in
route-4), and the router needs longer than the full route to converge, if it does. The ECO stage
therefore does not yet give a clean routed layout within the time of a sign-off run, and no layout after it
has been signed off. From eb3d033 on, the timing repair is off by default
(``eco_timing 0`` in ``flow/settings.tcl``) and the stage keeps the antenna rounds of a5bab4c; a trial
of that default on route-4 (antenna rounds set to 0) read the scaled extraction and wrote the database
unchanged in 4.5 minutes on one thread.

