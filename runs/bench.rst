=============
Bench history
=============

The top-level testbench drives the block through its ports only and compares every deterministic
output with the model's. These runs decided RTL and specification changes.

bench-1 (RTL of 827fecf, first cases): 7 of 11 runs passed. ``host_reset`` and ``config`` lost
channels, and ``codes`` and ``acquisition`` lost locks that the model kept:

::

   host_reset: after host_rst_n alone, channels 3 and 11 stop giving corrections and codewords
   config: channel 8 drops out at its second frame start
   codes: channel 2 acquires with a phase change and misses its s=127 probe end

Comparing the RTL's passes with the model's trace showed that all four were staging overruns, not
reset or settings faults. Two RTL causes were found and fixed:

- the staging slots were freed only in the third cycle of a pass, one cycle after the next sample of a
  channel at the accepted rate could arrive (7af8793);
- a readback stopped every pass until the host had taken the whole 193-word packet, so any channel
  overran during a slow host (ad9bc93).

The one remaining failure, ``codes``, came from its stimulus: four channels at 94% of the lane each
moved their sample phase at acquisition. That case is review row R13. The specification now accepts
one sample per 35 cycles, and the bench holds every run to it and counts the extra pass of a phase
move (9a85c5e).

bench-2 (RTL of 263cf5d, cases of 9a85c5e): 11 of 11 runs pass, 11.3 s together.

bench-3 (RTL of 54a799c, cases of dcd13d3): 12 of 12 runs pass, 19.6 s together, with the
``interference`` run added for the surviving mutants. Workload: 44,530 cycles, 517 cycles per
iteration from the headers (516 in steady state), 10,333 decoder cycles per codeword at 20
iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - bench-1
     - bench-2
     - bench-3
   * - workload
     - pass
     - pass
     - pass
   * - core_reset
     - pass
     - pass
     - pass
   * - host_reset
     - fail
     - pass
     - pass
   * - lane_rate
     - pass
     - pass
     - pass
   * - rate_limit
     - pass
     - pass
     - pass
   * - over_rate
     - pass
     - pass
     - pass
   * - backpressure
     - pass
     - pass
     - pass
   * - config
     - fail
     - pass
     - pass
   * - codes
     - fail
     - pass
     - pass
   * - acquisition
     - fail
     - pass
     - pass
   * - channels
     - pass
     - pass
     - pass
   * - interference
     - ``-``
     - ``-``
     - pass

bench-4 (RTL of 54a799c, cases of 503565c): 12 of 12 runs pass, 15.5 s together. The ``config`` run
gains the queue-wait case of review row R11: four 64-QAM channels finish within a symbol of each
other, and the last codeword waits about 32,000 cycles in the decode queue while its channel's next
frame runs at rate 3/4 (settings active 40 cycles after the frame ended). Its header shows rate 1/2
and 20 iterations. A copy of the RTL that feeds the decoder the channel's current settings fails the
run with the header ``9b00b4a4`` (rate 3/4, 9 iterations) in place of ``9b003a58``.

Coverage from the sign-off command on bench-3: 98.8% of lines (2,295 of 2,323) and 97.5% of branches
(1,073 of 1,100).



bench-7 (RTL of 496d485 and its readback fix, cases of the same change): 12 of 12 runs pass, 16 s
together. The ``rate_limit`` run gains a readback of channel 1 in the middle of its block 1 probe,
while the channel goes on alone at one sample per 35 cycles. On the RTL of 496d485 the channel loses
its first frame and locks again at the next one:

::

   ERROR at core cycle 17559: fe_corr channel 1: gain 15248 freq 0, expected gain -64 freq -35
   ERROR at core cycle 64107: channel 1 codeword 1: drops 1, expected 0

The readback held every pass of its channel from the request to its last read, several hundred
cycles at host speed, and the two staging slots overran at the third sample. Holding only until the
lanes have drained is not enough either. A copy of the RTL that releases the channel at the first read
fails the run with the same lines, because the last LMS writes and the drain timer keep the held pass
about 40 cycles past the next sample.

The fix is in ``eq_readback`` and ``eq_scheduler``:

- A pass is never held while its channel's staging is full, and no pass is held once the channel has
  taken a sample after the request.
- Such a readback starts at that sample and shares the memory ports with the channel's passes. A
  readback of a channel that takes no sample still waits for the drained lanes and stays exact.
- The pass number that locates the decision ring for the readback is held back by one while the
  channel's own pass is in its first 32 cycles, since that pass writes its ring slot only in cycle
  33. Without this the 31st decision could come from a slot the pass had not yet written.

The bench marks a readback of a channel that keeps receiving, and each tap and decision entry, with
I and Q together, must then equal the model's entry in some state of the channel from 250 cycles
before the request to 3,000 cycles after it. Every other readback is still compared exactly. A copy
of the fixed RTL without the held-back pass number fails with
``readback channel 1: word 189 is 00004600, expected 00004000``, and a single 16-bit word check would
miss it because a 64-QAM decision word has only eight levels.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rate_limit``
     - Other runs
   * - 496d485
     - fail, channel 1 drops its first frame
     - pass
   * - 496d485 with the fix
     - pass
     - pass

Sign-off on the fix gives 98.9% of lines (2,332 of 2,358), 97.7% of branches (1,082 of 1,107), and
30 of 30 mutants caught with 19 of 20 in control logic. The survivor is unchanged (``result_valid``
in ``eq_scheduler``).

Two things stay unchecked. A pass that takes one sample and is queued at the request is still held
to the last read if the channel takes no further sample, and meanwhile it stops the whole pass queue.
No case builds that state. The final revision's own readback case was not run on this RTL.

bench-8 (RTL of e032915, cases of the same commit): 12 of 12 runs pass in both revisions, 16.6 s
together in the base and 24.2 s in the final. The bench gains a host whose ``host_out_ready`` copies
``host_out_valid`` one ``host_clk`` cycle late (``ready_mode`` 3), and a check in every run that a word
offered with ``host_out_ready`` low still stands, valid and unchanged, after the edge. The check skips
the four ``host_clk`` edges after a reset falls, because a core reset reaches ``host_out_valid`` only
through the link synchronizer. The ``backpressure`` case ends with a phase for that host: both resets,
settings for channels 3 and 13 (64-QAM, rate 1/2, 1 and 4 iterations), one clean frame on each and a
readback of channel 8. It grows from 485,717 to 526,352 cycles and from 28 to 31 packets.

On the released RTL (17b789e's ``host_interface``) the check fails three runs:

::

   test=backpressure  ERROR at core cycle 42055: host_out_valid fell with word 96013158 offered and host_out_ready low
   test=core_reset    ERROR at core cycle 39916: host_out_valid fell with word af00c000 offered and host_out_ready low
   test=host_reset    ERROR at core cycle 21720: host_out_valid fell with word af00c000 offered and host_out_ready low

With the check switched off in a scratch copy, the new phase alone fails ``backpressure``: no word of
it is ever taken, and the watchdog ends the run with the codewords of channels 3 and 13 and the readback
of channel 8 open (``watchdog: 3 expected records still open``). On e032915 sign-off's lock, design,
bench, coverage and mutants pass in both revisions (runs fn-base and fn-final), with survivor 99 as
before and no survivor in ``host_interface``.

Final revision
==============

The final revision's bench keeps the base's twelve runs and adds the noise estimator's directed cases
to them, so that the bench stays at twelve runs. A run may name several case files
(``+test=codes,noise_table_ends``). They run in order, each after a reset of both domains, and each is
judged on its own records. The base cases are unchanged and keep the Scale source bit clear, and their
case files are the same bytes as before. Every ``noise_`` case sets the bit and reads the probe-block
sums through the noise word of the readback packet, so the base revision fails all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What the added case covers
   * - ``workload``
     - Nothing added, so the FIGURE lines stay those of the base
   * - ``core_reset,noise_core_reset``
     - Core reset alone in the middle of a block probe. Settings are offered during the reset and a
       sample comes in the first cycle after it. The channel in the probe reads back a zero sum, locks
       again and takes the host scale for block 0. A QPSK channel whose bit was set before the reset
       is not set again and keeps its host scale, where a surviving bit gives other words.
   * - ``host_reset,noise_host_reset``
     - Host reset alone in the middle of a block probe, with a settings packet that would clear the
       bit cut short. A readback of an idle channel is offered through the reset and taken in the first
       cycle, and its sum is kept. The block in progress finishes with its full sum, and the bit keeps
       its value into the next frame.
   * - ``lane_rate,noise_bound``
     - A probe that drives the sum half as far again over its bound, reached by the twelfth probe
       symbol. The noise word is 0xFFFFF and the block decodes with scale 1. The next frame starts afresh.
   * - ``rate_limit,noise_readback``
     - A readback asked for in the middle of a block probe while the channel goes on at the accepted
       rate. The noise word may show the sum before or after the next probe pass, taps and decisions
       are not compared, and the channel must keep its frames.
   * - ``over_rate,noise_lock_loss``
     - Lock lost to an overrun in the middle of a block probe. The partial sum reads back unfinished,
       and block 0 of the frame entered next takes the host scale of 3 and not the estimate of 255.
   * - ``config,noise_scale``
     - Review row R15 near the threshold of 64-QAM at rate 1/2. The source is set in the middle of the
       first frame and cleared in the middle of the second, so only the second frame takes the estimate,
       which decodes where the host scale of 2 does not.
   * - ``codes,noise_table_ends``
     - Every row of the scale table, with sums below the table, at entry 0, at entry 63 and above the
       table, each read back at its probe end (15 blocks over seven frames of one channel).
   * - ``channels,noise_channels``
     - Four interleaved channels at different noise, two modulations and two rates. Each noise word is
       the channel's own sum.
   * - ``backpressure``, ``acquisition``, ``interference``
     - Nothing added

Where a case checks the scale through the decoded words, the words must depend on it. ``noise_scale``,
``noise_channels`` and the QPSK channel of ``noise_core_reset`` take Gaussian noise near the codes'
threshold (``noise_channels`` decodes with two iterations). The other cases use streams at the exact
symbol levels, with the I sign of 6 to 10% of the data symbols inverted and one decoder iteration. A Q
offset on the probe symbols, whose sign alternates against the reference, sets each sum, and the
generator searches the offset until the model's sum lies in the wanted range. Without noise the taps
stay at unity until an offset moves them, and both samples of a symbol are equal, so the overrun of
``noise_lock_loss`` gives the same outputs whichever samples it drops. The generator checks that with 24
choices of the dropped samples, as for ``over_rate``. For each checked block it also plays the model
again with a wrong scale (1 for the small sums, 255 for the large ones, another channel's sum, the
source taken at once, the source kept through the core reset, the cut packet applied) and fails unless
the words change.

bench-5 (base RTL of 358e6df with the base's twelve runs, cases and bench of this change): 12 of 12
runs pass, 14.1 s together, against 15.4 s for the bench before this change. Every log line other than
the ``$finish`` line is the same as before. Run times move by up to half with the machine's load.

bench-6 (final revision RTL before its first commit, the runs above): 11 of 12 runs pass, 19.8 s
together. The workload prints ``FIGURE cycles 44530`` and ``FIGURE iteration_cycles 517`` as before.
``noise_readback`` fails:

::

   ERROR at core cycle 33335 of noise_readback: fe_corr channel 5: gain 15298 freq 0, expected gain 0 freq 0
   ERROR at core cycle 41175 of noise_readback: fe_corr channel 5: gain 0 freq 31, expected gain 0 freq 0
   ERROR at core cycle 50336 of noise_readback: channel 5 codeword 2: drops 1, expected 0
   open: codeword of channel 5, header 950230d8

The readback itself matches, with the noise word before or after one more pass. Channel 5 then loses
its second frame and enters the third afresh (gain 15298 is a single probe pass). The base RTL does the
same with a readback whose bit 0 is clear, so the cause is in the equalizer that both revisions share.
A channel that takes samples at the accepted rate while its own readback packet leaves drops its frame,
whereas the interface specification (Conflicting requests) lets samples arrive during the packet and
only makes the words inexact. ``noise_host_reset`` first showed this when its readback waited behind
another one. It now waits until that packet has left, because its noise word must be exact.

The cycles of a run with two cases count both.

.. list-table:: Run times, bench-6
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - workload
     - 44,530
     - 0.33
   * - core_reset,noise_core_reset
     - 177,895
     - 1.08
   * - host_reset,noise_host_reset
     - 122,869
     - 0.85
   * - lane_rate,noise_bound
     - 68,125
     - 0.45
   * - rate_limit,noise_readback
     - 84,447 (watchdog)
     - 1.41
   * - over_rate,noise_lock_loss
     - 120,029
     - 0.81
   * - backpressure
     - 485,719
     - 3.32
   * - config,noise_scale
     - 261,830
     - 1.65
   * - codes,noise_table_ends
     - 804,935
     - 5.30
   * - acquisition
     - 168,203
     - 1.10
   * - channels,noise_channels
     - 342,609
     - 2.15
   * - interference
     - 198,470
     - 1.38

To show that the new checks fail, we wrote each case again from a model with one deliberate fault and
ran it on the final RTL, which passes the true case. Each run failed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Fault in the expected outputs
     - First failing line
   * - Source taken at once (``noise_scale``)
     - ``codeword channel 11: 16 of 26 words differ`` at cycle 28780
   * - Host scale only (``noise_scale``)
     - ``codeword channel 11: 23 of 26 words differ`` at cycle 44461
   * - Each channel with the next one's sum (``noise_channels``)
     - ``codeword channel 1: 21 of 26 words differ``, and channels 10, 6 and 15
   * - Table ends wrapped round (``noise_table_ends``)
     - ``codeword channel 12: 10 of 26 words differ``, five frames
   * - Entries 0 and 63 one step off (``noise_table_ends``)
     - ``codeword channel 12: 19 of 26 words differ``, the four frames with entry 63
   * - Sum wraps at 2^19 (``noise_bound``)
     - ``noise word complete 1 sum 524287, expected complete 1 sum 405083``
   * - Partial sum finished at the loss (``noise_lock_loss``)
     - ``noise word complete 0 sum 0, expected complete 1 sum 0``, then block 0 words
   * - Cut packet applied (``noise_host_reset``)
     - ``codeword channel 3: word 0 is 930230d8, expected 93023098``
   * - Sums cleared by the host reset (``noise_host_reset``)
     - ``readback channel 14: noise word complete 1 sum 2216, expected complete 1 sum 0``
   * - Source kept through the core reset (``noise_core_reset``)
     - ``codeword channel 2: 23 of 26 words differ``
   * - Sums kept through the core reset (``noise_core_reset``)
     - ``readback channel 9: noise word complete 0 sum 0, expected complete 0 sum 703``
   * - Complete bit set in every noise word (``noise_readback``)
     - ``readback channel 5: noise word 004d1, expected 803b0 or 804d1``

The following are not checked:

- A table end one step off at entry 0 (255 against 254, 241 against 240) gives the same words, and so
  does any BPSK scale of 2 or more at these levels. Those values rest on the noise word and the model.
- A single missed probe, lock lost at a probe end, a disable at a frame start and an update that meets
  another channel's lookup in one cycle have no directed case.
- A readback during the 512 cycles in which the equalizer clears its memories after a core reset has no
  directed case. It waits for the clearing to end and shows the reset defaults.
