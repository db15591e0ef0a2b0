=======
Mutants
=======

mutants-0 (RTL of 2836206): the tool's baseline run, with no mutant on, failed ``test=over_rate`` and
``test=acquisition`` on the RTL as Yosys reads it, while the plain RTL bench passed:

::

   error run: with no mutant on, run test=over_rate of merope_rx_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL (2 errors), after: ERROR at core cycle 34447: channel 4 codeword 1: drops 0,
   expected 1

The deinterleaver's ``add_drops`` was a static function called from two processes. Read through
read_slang, its local variables became single module-level signals with two drivers (a latch and a
continuous driver; Yosys ``check`` reported 17 such problems), and an aborted frame added the other
path's increment of 0. Every event on channel 4 happened on the same cycle in both readings, only the
drop count after the abort differed. Every RTL function is now declared ``automatic`` (83472af,
bae5736), after which ``check`` reports no problem.

mutants-1 (RTL of 263cf5d, default draw of 52 mutants, 344 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 27 of 30 judged (1 set aside, 1 proved equivalent)
     - 26 of 30
     - 3
   * - control logic
     - 16 of 20
     - 14 of 20
     - 4

Survivors, each still owed a better test:

- ``eq_arrival.v:363`` ``b_select[10]`` stuck at 1 in ``b_overrun && b_select[index]``
- ``eq_scheduler.v:657`` ``stage_used[index] == 2'd1`` stuck at 1
- ``sync_2ff.v:14`` first stage of the host FIFO's write-pointer synchronizer never reset
- ``eq_arrival.v:183`` ``parity[13]`` inverted in the Q sign shift
- ``eq_scheduler.v:598`` ``result_valid`` inverted (logic of ``sym_rate``)
- ``eq_scheduler.v:576`` ``!pass_abort`` stuck at 1
- ``sequencer.v:108`` ``payload_last`` inverted (logic of ``commit_settings``)

mutants-2 (RTL of 263cf5d, bench with the ``interference`` run, default draw): 29 of 30 over all
modules and 18 of 20 in control logic. Four survivors of mutants-1 are caught. Three remain:

- ``sync_2ff.v:14`` first stage never reset: during a core reset this flop follows the host's write
  pointer, so its bit arrives one cycle early after release, while the link handshake keeps the core
  side closed for many cycles longer. Sixteen variants of core-reset length during host traffic gave
  identical port behaviour with and without the mutant. No test can show it at the ports.
- ``eq_scheduler.v:598`` ``result_valid`` inverted: the rate is only taken downstream while a symbol
  is valid, and at those cycles both versions hold the current pass's rate. No port difference.
- ``eq_scheduler.v:576`` ``!pass_abort`` stuck at 1: it changes port behaviour only when an owed
  abort and another channel's aborting pass meet in one cycle with the pass queue full, and even then
  only if the page pool runs out while the pages are held. This survivor is listed as a weakness of
  the bench: no practical directed test reaches it.

mutants-3 (RTL of 2782f18, which equals the frozen RTL 54a799c; bench with the abort meeting in the
``backpressure`` run, default draw, 311 s): 29 of 30 over all modules and 19 of 20 in control logic.
``eq_scheduler.v:576`` ``!pass_abort`` stuck at 1 is caught by ``test=backpressure``. Channel 9 locks
and writes its first LLRs, one page, then pauses. With the host stalled, channel 6 fills the
decoder's two banks and the 21 queue entries, so all 64 pages are taken. With the lane idle, channel
12 locks and overruns at once, so its abort rides its next pass; 13 idle channels, channel 6 and
channel 12 again queue 15 passes behind that pass, and a sample of channel 9, which has no pass out,
is dropped at the full queue. Its owed abort meets the pass abort at core cycle 416,249 (seen with a
probe on the scheduler; the offsets follow the lane pipeline cycle by cycle). The RTL takes the owed
abort one cycle later and frees the page, so the next frame of channel 9 takes it while the host is
still stalled and its codeword arrives with drops 1. With the mutant the owed abort is lost, the page
stays held, that frame finds no page and the run fails:

::

   ERROR at core cycle 484171: channel 9 codeword 2: drops 2, expected 1

The drop at the full pass queue, with channel 9's staging empty, is not among the losses that
``interface.rst`` lists; it needs 15 waiting passes, about 1,000 cycles over the accepted rate. The
rate checks of ``tests/make_cases.py`` leave out only this burst. ``backpressure`` now runs 485,719
cycles in 3.0 s (447,922 in 2.6 s before). This draw proved ``sync_2ff.v:14`` equivalent. Two
survivors remain:

- ``reset_sync.v:21`` ``scan_mode`` stuck at 1 in the core reset synchronizer, new in this draw and
  not yet examined.
- ``eq_scheduler.v:598`` ``result_valid`` inverted, as in mutants-2.

mutants-4 (RTL of 71195d2, bench with samples at the end of the memory clearing in ``core_reset``,
default draw, 733 s on two cores): 30 of 30 over all modules and 19 of 20 in control logic.
``reset_sync.v:21`` ``scan_mode`` stuck at 1 in ``u_reset_core`` is caught by ``test=core_reset``.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-3
     - mutants-4
     - Bar
   * - all modules
     - 29 of 30
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 26 of 30
   * - control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20

With the mutant the core's local reset follows ``core_rst_n`` and skips the two-flop release, so the
equalizer ends its memory clearing two edges early. With the ``core_clk`` edges after ``core_rst_n``
rises counted from 1, the RTL ignores every sample up to edge 512 and takes the one at edge 513. The
case now offers samples on channel 9 at edges 511 and 512, and one more at edge 701, which is the
channel's only sample after the reset. If either early sample is taken, channel 9 runs a pass and
its readback carries a decision:

::

   readback channel 9: word 191 is 0000d2c0, expected 00000000
   readback channel 9: word 192 is 00002d40, expected 00000000
   ERROR at core cycle 65765: readback channel 9: 2 of 193 words differ

The sign-off mutant build takes only the sample at edge 512 (the decision above is the slice of the
sample at edge 701), while a copy of the RTL with the ``scan_mode`` pin of ``u_reset_core`` tied
high takes both and reports ``00002d40`` and ``0000d2c0``. The bench raises ``core_rst_n`` in the
same time step as a ``core_clk`` edge, and whether a reset that follows the pin is already released
at that edge depends on the simulator's event order. Samples at both edges catch either order.
Moving the pair one edge later fails on the RTL, and one edge earlier lets the mutant build pass.

Note that Merope-RX interface (section First cycle after a reset) ends the local reset at the second
edge and then clears for 512 cycles, which ends the clearing at edge 514. Read plainly, it ignores
the sample at edge 513, which the RTL takes because the two ``fe_`` port registers sit ahead of the
clearing check. The case only uses edges that every reading ignores. The specification should name
the first edge that takes a sample.

The same mutant in ``u_reset_host`` is not in this draw, and the specification supports no check for
it. Over ten release phases ``host_in_ready`` first rises 12 or 13 ``host_clk`` edges after
``host_rst_n`` rises on the RTL and 10 or 11 edges with that synchronizer's pin tied high, and every
run still passes. The specification only keeps ``host_in_ready`` low in the first cycle and until
both domains have seen each other's release, which both meet. For the same reason ``host_in_ready``
after a core reset cannot show the core mutant. Over ten phases it was first seen high 147.9 to
166.2 ns after ``core_rst_n`` rose with the mutant and 165.3 to 182.7 ns without it.

``eq_scheduler.v:598`` ``result_valid`` inverted remains the one survivor, as in mutants-2.

mutants-5 (RTL of f533f9c, bench and cases of this change)
-----------------------------------------------------------

The survivor of the sign-off mutant run on release-4's base is mutant 99, ``eq_scheduler.v:600``
``result_valid`` inverted as the condition of ``if (result_valid)``, in the logic of ``sym_rate``
alone (line 598 before the readback fix of 2f27ffa). The same inversion at ``pass_done`` (line 597),
which feeds the arrival stage's count of passes in flight, is a different mutant that the draw does
not hold. We answer both.

Frame end overrun
~~~~~~~~~~~~~~~~~

``test=frame_end`` runs channel 8 at 64-QAM, rate 1/2 and 3 iterations for one frame at one sample
per 35 cycles. The pass of the frame's last symbol pops on an idle lane. Six cycles after its sample
come the symbol's second sample and the first sample of the next frame, one cycle apart, so the
first pass of the next frame waits behind the last pass, and the sample after that finds the staging
full. The dropped sample belongs to the next frame, which has no LLR yet. Following Merope-RX
interface (section Rates and backpressure), the channel unlocks and loses that frame, while the frame
before it, all of whose samples were taken, leaves whole with drops 0.

The RTL owes the abort until both passes are done, and by then the last symbol has closed the frame,
so no abort is sent. With ``pass_done`` inverted, the count of the channel of the last result falls in
almost every cycle and passes zero within eight cycles, so the abort goes out while the last pass is
still in the lane and frees the codeword:

::

   open: codeword of channel 8, header 980031d8
   ERROR at core cycle 45638: watchdog: 1 expected records still open
   BENCH FAIL

The RTL passes with ``BENCH PASS`` after 20,011 cycles (Icarus) or 20,008 (Verilator). The sign-off
bench takes twelve runs at most, so ``frame_end`` is not listed in ``design.json``. The same stimulus
on channel 11 closes ``test=interference`` instead, which now runs 215,797 cycles (198,470 before). On
the ``pass_done`` copy that run fails with ``open: codeword of channel 11, header 9b0031d8``. Both
runs pass on a copy with mutant 99.

The runs were made from the project's root with a copy of ``rtl/`` in which line 597 reads
``pass_done <= !result_valid;``:

::

   python3 tests/make_cases.py frame_end interference
   iverilog -g2012 -DFUNCTIONAL -o sim.vvp -s merope_rx_tb tb/merope_rx_tb.sv RTL MODELS
   vvp -n sim.vvp +test=frame_end +period_ns=8.695

RTL stands for the files of ``design.json`` from the copy, and MODELS for the kit's Verilog models of
the three SRAMs, their behavioural cores and the standard cells. The ``interference`` runs used the
same files with ``verilator --binary --timing``.

Mutant 99
~~~~~~~~~

Mutant 99 lets ``sym_rate`` follow the result context in every cycle but the result cycle, where it
holds. The demapper loads ``sym_rate`` into ``first_rate`` at each edge that its clock gate passes, and
into ``held_rate`` only at the edge after ``sym_valid``. ``result_valid`` comes nine cycles after cycle
63 of a pass and is never high two cycles running, and the context only changes at cycle 63 of the
next pass, at least 55 cycles later. The value that the mutant holds in the result cycle was loaded
one cycle earlier from the same context, so every symbol carries the same rate. No test can show it,
and we proved it instead.

The proof compares ``llr_rate`` of two copies of ``eq_scheduler``, ``eq_filter_lane`` and
``demapper`` with their submodules, one from ``rtl/`` and one with mutant 99, joined as in
``equalizer`` and ``merope_rx``. Every input of the group is free in every step, all flops start at
zero, and ``core_clk`` is a free input (SymbiYosys with multiclock on, the clock gate cell modelled
as its latch and AND). Yosys lists ``llr_rate`` as the only output of the group that ``sym_rate``
reaches, and in ``merope_rx`` only the deinterleaver reads it, so equal ``llr_rate`` in all cases
means no port can differ.

``make proof-mutant99`` runs the proof and a control. It copies ``rtl/`` twice into
``build/proofs/mutant99/``, patches one copy with ``tests/cases/mutant99.patch`` and the other with
``tests/cases/mutant99_control.patch``, and has Yosys build a miter of each copy against ``rtl/``.
The wrappers, the Yosys script ``miter.tcl`` and the SymbiYosys file ``miter.sby`` are in
``tests/proofs/mutant99/``. The mutant's patch moves the load of ``sym_rate`` out of the block into
an ``if (!result_valid)`` of its own, because the sign-off run inverts the condition in the logic of
``sym_rate`` only. The control loads ``sym_rate <= ~r_rate`` instead. Both miters run through
``sby`` with the ``abc pdr`` engine under ``timeout 3600``. The target passes only when the
mutant's status is PASS and the control's is FAIL with a counterexample, and it fails on an error, a
time-out, an undecided proof or a missing tool. On the RTL of f533f9c it printed:

::

   proof mutant99: PASS (equivalent at llr_rate)
   proof mutant99 control: FAIL as expected at step 157

The target took 1,161 s. The machine was shared with two ECO runs of the flow, and the mutant's proof
took 625 s, where the same model had proved in 152 s on a quieter machine, so each proof is given
3,600 s. Its log, ``build/proofs/mutant99/mutant/miter/logfile.txt``,
ends:

::

   engine_0: Property proved.  Time =   623.69 sec
   engine_0: Status returned by engine: PASS
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:10:25 (625)
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The control fails at step 157, about 78 ``core_clk`` cycles, when the first symbol reaches
``llr_rate``, so the proof does see symbols. It took 530 s. With
``MUTANT99_CONTROL_PATCH=tests/cases/mutant99.patch`` the control copy carries the mutant, proves
equivalent in 281 s, and the target stops with an error:

::

   proof mutant99: PASS (equivalent at llr_rate)
   proof mutant99 control: no counterexample, sby exit 0, status PASS 0 280
   make: *** [Makefile:320: proof-mutant99] Error 1

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Merope-RX interface (section First cycle after a reset) now names both edges, and the bench checks
them in ``core_reset`` and ``host_reset``. A checked release comes a quarter period after an edge of
its own clock, so the event order at an edge no longer decides the first edge. The three samples of
channel 9 at ``core_clk`` edges 511, 512 and 513 are driven a quarter period after the edge before.
A plain nonblocking drive in the bench is taken at the edge it is made at in Verilator and at the next
edge in Icarus, which is why the other runs differ by a few cycles between the two (``lane_rate``
31,775 and 31,777). Only the sample at edge 513 is taken, and it lets the sample at edge 701 run the
channel's one pass, whose decision the readback shows. The bench computes the ``host_clk`` edge at
which ``host_in_ready`` must rise from the edges it sees and reports any other edge. Both runs pass on
the RTL in both simulators, with ``host_in_ready`` at ``host_clk`` edge 9 after the core release and
edge 12 after the host release. ``core_reset`` still catches mutant 32 (``scan_mode`` stuck at 1 in a
reset synchronizer).

Each check fails on a copy of ``rtl/`` whose reset synchronizer has one stage more or less, run with
Icarus as above:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Copy
     - Run
     - First failure
   * - core, three stages
     - ``core_reset``
     - ``readback channel 9: word 191 is 00000000, expected 0000d2c0`` (edge 513 not taken)
   * - core, one stage
     - ``core_reset``
     - ``after core_rst_n rose: host_in_ready rose at host_clk edge 8, expected edge 9``, then
       ``readback channel 9: word 191 is 00002d40, expected 0000d2c0`` (edge 512 taken)
   * - host, three stages
     - ``host_reset``
     - ``after host_rst_n rose: host_in_ready still low at host_clk edge 13, expected to rise at
       edge 12``
   * - host, one stage
     - ``host_reset``
     - ``after host_rst_n rose: host_in_ready rose at host_clk edge 12, expected edge 13``

The copy with three core stages passes the ``host_in_ready`` check after the core release, because at
this phase both core edges fall between the same two ``host_clk`` edges. The sample check catches it.

With this change all twelve listed runs and ``frame_end`` pass with Verilator 5.046 (built with
``verilator --binary --timing``). ``frame_end``, ``core_reset``, ``host_reset``, ``interference`` and
``lane_rate`` pass with Icarus 13.0, and the other runs were not run with Icarus.
``signoff run signoff/merope_rx.toml --only bench`` passed 16 of 16 items in 22 s, and ``--only
mutants`` passed in 462 s with 30 of 30 over all modules (3 proved equivalent, 1 set aside) and 19 of
20 in control logic. Its one survivor is mutant 99, which the proof above covers.
