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
