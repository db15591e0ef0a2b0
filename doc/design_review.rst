=============
Design review
=============

The architecture was reviewed before design work by readers who had no part in it and had only the
requirements and the architecture plan. Each worked concrete cases through the plan and reported only
faults that a case could show. R1 to R7 come from that round, R8 to R12 from a second round on
the specification, R13 and R14 from the model and unit runs, and R15 and R16 from the review of the
final revision's noise estimator before its RTL. S1 to S4 come from the review of the spare cells,
decoupling cells and ECO routing of release 1.1, whose reader had the requirements and the whole plan
and hunted all three kinds of failure. Every fix below is in ``plan.rst`` and ``interface.rst``.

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


Final revision, noise estimator
===============================

The estimator's specification and model were worked through before any RTL, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The scale rule made one LLR step one nat (scale = 8192 D / sigma^2). Near the codes' threshold
       it gives scales of 1 to 3, where the integer scale is coarse and the decoder's offset of 1 is a
       whole nat. QPSK, rate 1/2, 20 iterations in the model: at sigma = 9,000 the rule gives 1 and
       loses 7 of 30 codewords, at 9,500 it loses 19 of 30, while a scale of 2 loses 0 and 1. At the
       workload's 64-QAM point (sigma = 300) it gave 223 against the host scale of 8, so the two scales
       were not on one convention.
     - high
     - One LLR step is half a nat, scale = 16384 D / sigma^2 = 32 D / S. The sum has 19 bits with the
       bound 524,287, and the table's group is n + m - 11. Near threshold the estimate now lands on
       the scales that decode (2 at both QPSK points, 5 at 64-QAM and sigma = 2,800). Far above
       threshold any noise-based scale saturates the LLRs, which costs nothing there, and the
       specification says so.
     - ``test=noise_scale`` near threshold, ``test=noise_table_ends``
   * - R16
     - The estimate reached the ports only through decoded words. BPSK entry 0 (241) and the 255 of
       smaller sums both clip nearly every BPSK LLR to 7, so a wrong table end gives the same words.
       A wrong bound or a sum taken from another channel is hidden the same way wherever the scale
       saturates the LLRs, and none of the special cases could be checked from the ports.
     - medium
     - A readback request with header bit 0 set appends a noise word with ``complete`` and ``sum``.
       The base ignores the bit, and with the bit at 0 the packet is that of the base.
     - ``test=noise_channels``, ``test=noise_bound``, ``test=noise_table_ends``, and the noise word
       in every other ``noise_`` case
   * - S1
     - Release 1.2's metal-only change starts from 1.1 built again by make. If a tool update or a
       flow edit moves one cell, ``[frozen] base_layers`` compares 1.2 with that same rebuild and
       passes, while the metal masks fit a placement that was never released.
     - high
     - 1.2's start must first equal 1.1's recorded GDS and DEF digests. Each release keeps its
       digests in a file of its own, ``runs/layouts_1.0.txt`` and ``runs/layouts_1.1.txt``, and
       ``make layout-check`` compares with the current release's.
     - ``make test-own-checks`` (the digest comparison fails on a changed GDS and on a changed DEF,
       ``tests/cases/layout_*``); 1.1's release run against ``runs/layouts_1.1.txt``
   * - S2
     - The kit's decap cells are CORE SPACER like fill. A plain fill removal at the start of the ECO
       takes every decap, and refilling after the route puts decap beside kept wires, where 1.0 saw
       Metal1 spacing errors. In 1.2 decap would come back at other sites and ``base_layers`` would
       fail.
     - medium
     - Decaps are placed LOCKED before detailed routing. The ECO removes by name only the decaps
       under or beside a new or resized cell, and puts decap back only into freed sites left empty,
       before its route. A metal-only change removes no fill and no decap.
     - The ECO stage's decap counts before and after in each revision's record, and DRC with the
       kit's extra rules in the recording runs
   * - S3
     - 1.2 needs one register. With a tied clock, the nearest spare flop's CLK must join a leaf that
       may already drive 8 sinks (the Liberty fanout limit), or a branch the tree never balanced,
       which eats the +0.047 ns of hold at fast.
     - medium
     - Spare flops are on ``core_clk`` (``host_clk`` among the host interface's registers) before
       clock-tree synthesis, with the domain's synchronized reset, D, SCD and SCE tied low and
       scan enable low, on no chain, and free of ``dont_touch``.
     - Clock report with the spare flops among the sinks, the own spare check (clock pin on a tree
       net, off the chains), hold at fast in both revisions
   * - S4
     - No spare antenna diode. A 230 um Metal4 run to a spare ``mux2_2`` input (0.2262 um2 of gate)
       gives a ratio of 203 against the kit's 200, the ECO's repair inserts ``sg13g2_antennanp``,
       a new cell in the base layers, and ``base_layers`` fails.
     - medium
     - Two ``sg13g2_antennanp`` in each cluster, unconnected and ``dont_touch``, for the metal-only
       change's antenna repair.
     - Cluster completeness in the own spare check; 1.2's antenna check with ``base_layers``
       unchanged

The following were worked and held:

- A block of 16 errors (1000, -600) gives r = (8, -5), terms of 89 and S = 1,424, n = 10, t = 3. The
  scales are 255, 252, 111 and 56 from BPSK to 64-QAM, which the model gives.
- ``round(e >> 7) = (e[15:6] + 1) >>> 1`` for every 16-bit e. Rounding edges -64, -65, 63 and 64 give
  0, -1, 0 and 1, and the extremes give -256 and 256, a 9-bit magnitude.
- Every row gives 255 at S = 0 and 1 at the bound, entries stay within 7.2% of 32 D / S for the scales
  16 to 240, and rows 2 and 3 are equal.
- A channel's passes leave the lane at least 64 cycles apart, and a data pass raises ``sym_valid``
  one cycle after its result. An update written at R + 4 is therefore seen by the next data symbol of
  the channel at R + 65 or later, and no data symbol of the channel is in flight when its sum changes.
  The lookup at T and T + 1 fits the demapper, which loads its held scale at the end of T + 1 and
  multiplies from T + 2.
- Core reset, host reset, the bit changed in mid-frame, lock lost in mid-probe or at a probe end, a
  single miss, disables, frame aborts and page-pool drops each follow the specification's table in the
  model. Frame aborts and drops do not touch the sums.
- A trial synthesis of a sketch of the estimator with the slow-corner library (1.08 V, 125 C) gave
  2,490 to 2,593 cells, 0.042 mm2 before scan, and a worst path of 7.30 ns against 8.19 ns with an
  ideal clock and no wires. That path is an 18-bit ripple carry chain. With the 5% derate it leaves
  about 0.5 ns for wires, so the adders of the accumulate stage must be fast ones. The sketch has the
  old 18-bit sum and no noise word, which add about 60 cells.
- The estimator adds no port, and the noise word uses the existing readback packet.
