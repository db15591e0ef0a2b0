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
