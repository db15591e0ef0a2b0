=============
Design review
=============

The architecture was reviewed before design work by readers who had no part in it and had only the
requirements and the architecture plan. Each worked concrete cases through the plan and reported only
faults that a case could show. R1 to R7 come from that round, R8 to R12 from a second round on
the specification, and R13 and R14 from the model and unit runs. Every fix below is in ``plan.rst`` and ``interface.rst``.

Bench runs are named by their ``test=`` argument. Flow runs are named by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``host_rst_n`` is pulsed alone after 11 words have been written and read. The host-side write
       pointer returns to 0 while the core-side read pointer stays at 11, so the core pops
       (0 - 11) mod 16 = 5 stale words and the sequencer parses out of step. ``core_rst_n`` alone does
       the same on the outbound FIFO with 14 phantom words.
     - high
     - A reset of either domain empties both FIFOs on both sides. The sequencer drops a partial
       packet and the unloader and arbiter abandon theirs. ``host_in_ready`` and ``host_out_valid``
       stay low until both domains are out of reset. Packets carry a marker and a length.
     - ``test=core_reset``, ``test=host_reset``, each in mid-traffic and with an access in the first
       cycle after release
   * - R2
     - One channel at the lane's full rate. Samples x[2k+1] and x[2k+2] arrive 32 and 64 cycles
       after x[2k] and overwrite the slots of x[2k-31] and x[2k-30], which the LMS pass of symbol k
       still needs at least 64 cycles later. Decision d[k] overwrites d[k-32] the same way, and the
       taps drift away from the model.
     - medium
     - New samples and decisions wait in a staging buffer and enter the ring only after the slot
       that they replace has been read.
     - ``test=lane_rate``, taps and decisions compared with the model bit for bit
   * - R3
     - A sustained run cannot show the decoder's rate. With sixteen channels sharing the lane no
       64-QAM codeword completes within 50,000 cycles. With one channel only two decodes end in
       that time, and the spacing of the headers then measures the front end, not the decoder.
     - high
     - The workload runs one channel at the highest accepted rate and decodes at least two rate-1/2
       codewords back to back at 20 iterations. Iteration cycles come from the decoder cycles in
       each header, and each header is checked against its codeword's last sample. The sixteen-channel
       case is shown by arithmetic in the specification.
     - ``test=workload``, ``FIGURE iteration_cycles`` at most 600 and ``FIGURE cycles`` below 50,000
       on both revisions
   * - R4
     - At six node units the decoder, not the lane, can set the input limit. At the target of 776
       cycles per iteration a 64-QAM codeword needs 20 x 776 = 15,520 decoder cycles against 14,336
       lane cycles, so inside the lane's limit the page pool fills and codewords drop.
     - medium
     - The accepted input rate is the lower of the lane's rate and the decoder's rate at the
       configured iteration limit, and the specification states both. The parity check runs in the
       unloader, off the decoder's time.
     - ``test=rate_limit`` (no drops at the stated limit), ``test=over_rate`` (the specified drops
       above it)
   * - R5
     - The ``fe_`` output budget appeared to leave out the clock insertion delay, 2.47 to 2.94 ns of
       insertion plus clock-to-output against 2.785 ns. The port budgets count from the mean clock
       arrival at the block's registers, so insertion cancels. The case stands only for a port
       register far from the mean and for chip integration.
     - medium
     - The budget relation is written out, each ``fe_`` register is placed within 0.3 ns of the
       mean arrival, and the integration notes publish the insertion delay at each corner.
     - Sign-off timing in ``func`` at all corners, port-register skew script
   * - R6
     - SRAM input hold is set by the slow corner, 0.85 ns on addresses and up to 1.05 ns on data and
       masks against 0.34 to 0.41 ns at the fast corner. About 1,150 macro inputs with two delay
       cells each add 2,300 cells that the estimate lacked, and 60 um channels beside 40 um halos
       have no rows for them.
     - medium
     - SRAM clock pins hang on an earlier branch, about 0.8 ns ahead of their registers at the slow
       corner. Remaining delay cells are counted with the cells. Halos are at most 15 um on the pin
       side and secondary channels about 80 um.
     - Place and sign-off timing (hold at slow and fast on macro pins, hold-cell count in
       ``runs/``), skew script for the SRAM clock lead
   * - R7
     - The rows of a row group are g + 6k, which all have the parity of g. Splitting check messages
       into even and odd rows therefore puts all eight rows of an even row group in one macro, eight
       reads and eight writes on it per row group.
     - medium
     - Rows are split by their position k in the row group, so each macro serves four reads and four
       writes per row group.
     - ``test=codes`` against the model, ``test=workload`` iteration cycles
   * - R8
     - Nothing looked for the probes or the frame start in the samples. After a core reset in the
       middle of a frame the block counted symbols from an arbitrary sample and all later frames of
       the channel was misaligned.
     - high
     - Each channel searches its samples for the frame pattern and keeps the lock states
       UNLOCKED, TENTATIVE and LOCKED, confirming on the block pattern and losing lock after two
       missed probes.
     - ``test=acquisition``, ``test=core_reset``
   * - R9
     - A reset of one domain cleared, asynchronously, flops that the running domain sampled, so the
       running domain could capture a signal in mid-change.
     - high
     - The other domain's reset is synchronized into each clock and applied as a synchronous clear.
       ``host_in_ready`` and ``host_out_valid`` come from host-domain flops.
     - ``test=host_reset``, ``test=core_reset``
   * - R10
     - After a reset of one side the host link had no packet boundary. A receiver left in the middle
       of a packet took the next header as payload.
     - medium
     - Bit 31 marks the first word of each packet in both directions, and a receiver restarts
       parsing on it.
     - ``test=core_reset``, ``test=host_reset``, ``test=config``
   * - R11
     - A codeword waiting in the decode queue could be decoded with the code rate of the channel's
       next frame once new settings had become active.
     - medium
     - The rate and the iteration limit are stored with the codeword in its queue entry.
     - ``test=config``
   * - R12
     - An LMS update "one symbol behind" had two readings. Either the staging overflowed while an
       update waited, or the results depended on when other channels' passes ran.
     - medium
     - The update of a pass is carried by the channel's next filter pass, behind its tap reads, and
       each of the sixteen channels has staging for 2 samples and 1 decision. The results do not
       depend on timing.
     - ``test=lane_rate``, ``test=channels``
   * - R13
     - With one channel at one sample every 32 cycles the lane is fully busy. When the first lock
       moves the channel's sample phase, one extra pass runs, the lane never catches up, the two
       staging slots overflow and the frame is lost.
     - medium
     - The accepted rate is one sample every 35 cycles, summed over all channels. The lane then
       drains the extra pass within 11 symbols.
     - ``test=workload`` and ``test=rate_limit`` at 35 cycles, ``test=over_rate`` above it
   * - R14
     - The frame search at a threshold of 14, kept running in TENTATIVE, hit on random data about
       once per 1,000 symbols and moved a good frame off its position (12% of first frames lost in
       the model).
     - medium
     - The search needs all 16 signs and runs only while UNLOCKED. A false entry costs at most one
       block, until the check at s = 127.
     - ``test=acquisition``, ``test=codes``

The first round also checked the following and found them sound:

- equalizer load of 34% and decoder load of 33% at eight node units,
- word widths and capacities of all memories,
- the page pool under a full alignment of all channels at the real and at the highest rate,
- host backpressure, which ends in counted drops without deadlock,
- the outline of 2.64 x 1.89 mm at 49.9% and the final revision near 51%,
- the three macro columns, 2,413 of 2,641 um wide,
- pin counts per edge and the SRAM read margin after derate,
- the host link budget of 10.4 ns,
- the Metal1 rail drop between TopMetal1 straps, below 0.1 mV,
- macro pins on Metal2 at the bottom edge, so that R0 in the north and MX in the south face the spine.
