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
