========================================
First pass to GDS and whole sign-off run
========================================

The first pass took the placed design of place-3 (RTL of e558e2c, pre-freeze outline 3071 x 2201 um)
through the clock trees, routing, fill and GDS, and ran ``signoff run signoff/merope_rx.toml`` whole on
it (run signoff-1). The RTL and the bench moved on while it ran (freeze at 54a799c), so the checks that
compare the layout with the RTL (rtl, gatesim) judge an older netlist against newer sources and are
not a verdict on the frozen design.

Clock tree
----------

cts-1 hung the SRAM clock pins on one delayed root branch. Per macro, against the registers at its own
pins, the lead then spread from 0.19 ns (``writeback_hi``, behind the decoder's clock gate) to 1.35 ns
(the equalizer memories), because the mean over all registers hid the gated branch. cts-2 puts the delay
cells ahead of each macro's own buffer and measures the lead against that macro's read-data capture
registers:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM lead at slow (ns)
     - core_clk insertion slow / fast (ns)
     - fe\_ registers from mean, slow / fast (ns)
     - Hold cells
   * - cts-1
     - 0.19 to 1.35
     - 3.741 / 1.938 (flow report); 3.968 / 2.066 (own clock report)
     - within 0.116 / 0.109 (flow report); -0.126 to +0.008 / -0.116 to +0.011 (own clock report)
     - 1,930 (25 on macro inputs)
   * - cts-2
     - 0.751 to 0.840
     - ``-``
     - ``-``
     - ``-``

The flow's report takes the mean over all registers, the own clock report (``scripts/clock_report.tcl``)
over the registers of each clock that it times, so the two differ by about 0.2 ns.

Placement repair had strung the core reset (about 15,000 sinks) on chains of ``sg13g2_buf_1``. The
tree stage removes them and builds a buffer tree of 2,340 ``sg13g2_buf_8`` in four levels.

Routing
-------

route-1 had no repair after the tree and none at global route. Global route closed without overflow,
but timing at global route read -2.222 ns: a ``nand4_1`` drove 0.201 pF across 412 um with a slew of
3.58 ns. route-2 repairs design rules and timing at global route (incremental). Global route: no
overflow, Metal2 48.1%, Metal3 43.7%, Metal4 26.2%, Metal5 16.0%. Detailed route converged in five
iterations (36,203 markers, then 6,923, 5,702, 202, 1, 0), 7.58 m of wire, in 44 minutes on 8 threads.

Whole sign-off run (signoff-1)
------------------------------

::

   FAIL  slack        setup/func/slow_1p08V_125C: -3.5735 ns, u_equalizer.u_scheduler.f_count2 to
                      stage_first[12][24]; 1873 of 33840 endpoints miss
   FAIL  macros       VDDARRAY! of all 15 SRAMs does not reach the grid of VDD
   FAIL  lvs          opens: VDD is in 16 pieces, the smallest with u_decoder.check_even.macro/VDDARRAY!
   ERROR ir           drop/VDD: VDD is not in one piece

.. list-table:: Checks by class
   :header-rows: 1

   * - Class
     - Result
   * - setup
     - func slow -3.574 ns (1,873 endpoints); fast met
   * - hold
     - func fast -0.026 ns (3 endpoints); shift slow -1.666 ns, typical -1.102 ns, fast -0.807 ns on
       the host FIFO Gray pointers into their first synchronizer stage (about 100 endpoints)
   * - recovery and removal
     - shift removal -0.11 to -0.126 ns, ``core_rst_n`` to the reset synchronizer
   * - electrical
     - slow: 128 slew pins (worst 3.95 ns against 2.51), 60 capacitance pins (421 fF against 300)
   * - clocks
     - one clock pin slew of 340 ps at typical (``write_value[45]``)
   * - routing
     - pass: no router marker, no open or short
   * - antenna
     - 33 nets (worst ratio 344.5 against 200 on Metal4)
   * - grid, macros, IR drop, LVS
     - VDDARRAY! unconnected on every SRAM, so VDD is in 16 pieces and the drop cannot be judged
   * - equivalence
     - pass (6 of 6, scan_en held at 0)
   * - crossings, structure, constrained, exceptions, sdc, corners, parasitics, power, placement
     - pass
   * - gate simulation, rtl
     - fail, netlist older than the frozen RTL and bench (see above)

Causes and fixes
----------------

- Setup: the control nets of the equalizer's staging (``f_count2``, the pop of the pass queue) fan out
  to 16 x 64 flip-flops spread over about 450 x 320 um by untimed global placement, and were repaired
  with ``buf_1`` trees against estimates. Extracted, these nets carry 2 to 3 times the estimated load
  (0.148 pF estimated, 0.355 pF extracted). Timing-driven placement and a repair with wire-length and
  slew margins at global route are the next steps; the staging enable is also a candidate for a
  registered, duplicated select in the RTL.
- VDDARRAY!: the SRAM grids crossed only the Metal4 bars of VDD! and VSS! along the pin edge. A second
  band of Metal5 straps now crosses the VDDARRAY! bars, and the floorplan stops on
  ``check_power_grid``, which reports every such pin (the old grid failed it on all 15 macros).
- Shift hold on the pointer synchronizers: host_clk arrived about 2 ns after core_clk, and in
  ``shift`` both clocks are one tester clock. The tree now delays the host root until both arrive
  together at slow (0.040 ns apart in a trial tree).
- Antennas: the ECO stage runs rounds of ``repair_antennas`` and detailed routing (41 diodes on the
  33 nets in a trial round).

The run took 3,439 s of wall time (DRC alone 57 minutes) and ended with:

::

   SIGNOFF FAIL noeco (not signed off): 19 passed; failed: gatesim, rtl, macros, grid, antenna, ir,
   lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

It ran through a scratch copy of the configuration named ``noeco`` that pointed at the routed layout
before the ECO stage. DRC passed (kit deck, main and extra rules, 0 markers; density not checked).
Power on the workload was 133.7 mW (61.7 mW of it in the clock network, 12.1 mW in the SRAMs). On the
layout after the ECO stage's antenna rounds, ``--only antenna,routing`` passed both checks.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -3.573
     - +0.071
   * - func
     - typical
     - +1.468
     - +0.024
   * - func
     - fast
     - +1.969
     - -0.026
   * - shift
     - slow
     - +18.138
     - -1.666
   * - shift
     - typical
     - +18.646
     - -1.102
   * - shift
     - fast
     - +18.911
     - -0.807

Clock figures from the same run: latency 3.539 ns (core_clk, slow), skew 0.819 ns, port skew 0.477 ns,
worst clock slew 340 ps. Utilization with scan, trees and repair: 60.2% of the core.

What did not run: the frozen RTL through routing and the whole sign-off run. ``make signoff`` was not
run from a clean checkout in one piece; each stage was run by hand, so its wall time is not known.
