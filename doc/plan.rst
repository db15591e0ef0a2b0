=======================
Merope-RX specification
=======================

Merope-RX is the receive block of the HF modem chip. The channelizer sends it sixteen
time-multiplexed HF channels on the ``fe_`` ports at the west edge. Each channel is equalized by a
probe-trained, fractionally spaced decision-feedback equalizer, demapped to 4-bit LLRs, deinterleaved
through a common page pool and decoded by a layered offset min-sum QC-LDPC decoder. Decoded codewords
leave on a 32-bit valid/ready host link at the east edge, which also brings configuration packets in.
The equalizer returns per-channel gain and frequency corrections to the channelizer.

The block is one flat module, ``merope_rx``, in IHP SG13G2. Everything runs on ``core_clk`` at 115 MHz
(8.695 ns) except the host side of the link, which runs on ``host_clk`` at 50 MHz (20 ns) and is
asynchronous to the core. The block contains 15 SRAM macros and 74,260 standard cells at synthesis,
against an estimate of about 31,000 (see ``runs/``).

Ports, packets and the behaviour seen at the ports are specified in ``interface.rst``. This note holds
the architecture, the arithmetic that the reference model and the RTL share bit for bit, the memories,
the floorplan and the budgets. All arithmetic is two's complement. We write ``round(v >> s)`` for
``(v + 2^(s-1)) >>> s`` with an arithmetic shift, and ``sat16`` for saturation to [-32768, 32767].


Data flow
=========

Data flows west to east:

- ``fe_interface`` registers the ``fe_`` pins and passes samples on.
- ``equalizer`` searches each channel for its probes, runs the filter and LMS lanes, slices, and
  produces equalized data symbols, frame aborts and the gain and frequency corrections.
- ``demapper`` turns each symbol into 1 to 6 LLRs of 4 bits.
- ``deinterleaver`` writes LLRs into the page pool and queues complete codewords.
- ``ldpc_decoder`` loads a queued codeword into a posterior bank, decodes it for its iteration limit,
  checks parity and sends the codeword packet.
- ``host_out_arbiter`` merges codeword packets and readback packets, whole packets at a time.
- ``host_interface`` holds the two asynchronous FIFOs of the host link and a two-word buffer at the
  ``host_out_`` pins.
- ``sequencer`` parses configuration packets and holds the per-channel settings.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 50 14

   * - Instance
     - Module
     - Function
     - Cells (estimate)
   * - ``u_fe``
     - ``fe_interface``
     - One register stage on each ``fe_`` input and output
     - 1,500
   * - ``u_sequencer``
     - ``sequencer``
     - Packet parser, pending and active settings of 16 channels, rejected-packet counter
     - 3,000
   * - ``u_equalizer``
     - ``equalizer``
     - Probe search and lock, filter lane, LMS lane, slicer, estimators, readback, tap and history
       memories
     - 11,000
   * - ``u_demapper``
     - ``demapper``
     - Max-log LLRs for BPSK to 64-QAM, LLR scaling and saturation
     - 1,500
   * - ``u_deinterleaver``
     - ``deinterleaver``
     - Page pool writer, page tables, decode queue, load port
     - 1,500
   * - ``u_decoder``
     - ``ldpc_decoder``
     - Loader, scheduler and scoreboard, rotation, node units, check messages, unloader
     - 9,000
   * - ``u_arbiter``
     - ``host_out_arbiter``
     - Round robin between codeword and readback packets
     - (in host)
   * - ``u_host``
     - ``host_interface``
     - Asynchronous FIFOs of 16 words in each direction, link state
     - 2,000
   * - ``u_reset_core``, ``u_reset_host``
     - ``reset_sync``
     - Reset synchronizers, with clock gates, synchronizers and SRAM wrappers
     - 500

The estimates add up to 30,000 cells at eight node units, before scan, clock tree and hold cells.
All units have the ports ``clk``, ``rst_n`` (the local synchronized core reset), ``scan_en`` and
``scan_mode``. SRAM wrappers get ``test_hold`` = ``scan_mode``. The parameter ``NODE_UNITS`` (6 or 8,
default 8) is set on ``merope_rx`` and passed to ``ldpc_decoder``.

Wrappers
--------

SRAMs, clock gates and synchronizers are reached only through wrappers, one per kind:

- ``sram_2p_256x32`` and ``sram_2p_512x32`` wrap the two-port macros. Port A reads (``a_en``,
  ``a_addr``, ``a_rdata``), port B writes (``b_en``, ``b_addr``, ``b_wdata``, ``b_mask`` with 1 =
  write this bit). ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0.
- ``sram_1p_512x64`` wraps the single-port macro (``en``, ``write``, ``addr``, ``wdata``, ``mask``,
  ``rdata``).
- The macro inside a wrapper is named ``macro``. ``test_hold`` forces all enables off.
- ``clock_gate`` instantiates ``sg13g2_slgcp_1`` as ``cell`` (``GATE`` = enable, ``SCE`` =
  ``test_enable``).
- ``sync_2ff`` has the stages ``stage1_reg`` and ``stage2_reg`` and a ``RESET_VALUE`` parameter.
- ``reset_sync`` asserts asynchronously and releases through two flops. In ``scan_mode`` the raw port
  drives the local reset.

All SRAMs read with one cycle of latency. Address and enable given in cycle t are captured at the end
of t, and ``rdata`` is valid during t + 1. It must be captured at the end of t + 1 by a register with
no logic in front of it, not even a multiplexer. A read and a write of the same address in the same
cycle on a two-port macro is undefined. The memory map below shows why it cannot occur.

Unit interfaces
---------------

All handshakes transfer when valid and ready are both 1.

- ``fe_interface`` registers ``fe_sample_*`` into ``sample_valid``, ``sample_channel``, ``sample_i``
  and ``sample_q``, and registers ``corr_valid``, ``corr_channel``, ``corr_gain`` and ``corr_freq``
  onto ``fe_corr_*``.
- ``sequencer`` takes ``rx_valid``/``rx_data``/``rx_ready`` from the host interface. Its read port S
  (``s_channel`` in, ``s_enable``, ``s_pattern_frame``, ``s_pattern_block``, ``s_modulation`` out) and
  read port P (``p_channel`` in, ``p_modulation``, ``p_rate``, ``p_iteration_limit``,
  ``p_llr_scale``, ``p_scale_source`` out) are combinational from the active settings.
  ``apply_valid``/``apply_channel`` copy a channel's pending settings to active in that cycle, visible
  the next cycle. ``channel_locked[15:0]`` tells it which channels take a packet into active at once.
  It issues ``readback_valid``/``readback_channel`` (``readback_ready`` back) and reports
  ``rejected_count[7:0]``.
- ``equalizer`` drives ``s_channel`` and ``p_channel``, issues ``apply_valid``/``apply_channel``
  before the first pass of a new frame reads its settings, and reports ``channel_locked``. It sends
  one symbol per locked data symbol on ``sym_valid``, ``sym_channel``, ``sym_i``, ``sym_q``,
  ``sym_modulation``, ``sym_llr_scale``, ``sym_rate``, ``sym_iteration_limit``, ``sym_first`` and
  ``sym_last``, with no ready. ``frame_abort_valid``/``frame_abort_channel`` follow all symbols of the
  lost frame. It drives ``corr_*`` and the readback stream ``rb_valid``, ``rb_data``, ``rb_last``,
  ``rb_ready``.
- ``demapper`` passes aborts through in order and sends ``llr_valid``, ``llr_channel``, ``llr_count``
  (1, 2, 4 or 6), ``llr_data[23:0]`` (LLR 0 in bits 3:0), ``llr_first``, ``llr_last``, ``llr_rate``,
  ``llr_iteration_limit``, ``llr_modulation``, ``llr_abort_valid`` and ``llr_abort_channel``, with no
  ready.
- ``deinterleaver`` always accepts LLRs. It shows the decode queue head on ``cw_valid``,
  ``cw_channel``, ``cw_rate``, ``cw_iteration_limit``, ``cw_modulation``, ``cw_sequence`` and
  ``cw_drops``, and takes ``cw_pop`` when the head is loaded. Its load port takes ``ld_read`` and
  ``ld_word[6:0]`` (word t div 16 of the head codeword, 0 to 71), answers ``ld_grant`` in the same
  cycle, and returns ``ld_rdata_valid``/``ld_rdata[63:0]`` two cycles after a granted cycle. Without a
  grant the decoder holds ``ld_read`` and ``ld_word``.
- ``ldpc_decoder`` sends ``cw_out_valid``, ``cw_out_data``, ``cw_out_last`` with ``cw_out_ready``
  back. It contains ``ldpc_code_table``.
- ``host_out_arbiter`` takes the two packet streams and the level ``link_down`` and sends
  ``tx_valid``/``tx_data``/``tx_ready``.
- ``host_interface`` connects ``rx_*`` and ``tx_*`` to ``host_in_*`` and ``host_out_*``, and gives
  the core domain ``link_down`` through a synchronizer.


Frame structure
===============

A channel sends two samples per symbol (T/2 spacing). A block is 16 probe symbols followed by 96
data symbols. A frame is B blocks and carries one codeword of 1,152 coded bits, so
B = 1152 / (96 m) with m bits per symbol.

========== === ====== ================= ===================
Modulation m   B      Symbols per frame Samples per frame
========== === ====== ================= ===================
BPSK       1   12     1,344             2,688
QPSK       2   6      672               1,344
16-QAM     4   3      336               672
64-QAM     6   2      224               448
========== === ====== ================= ===================

The symbol position s in the frame runs from 0 to 112 B - 1, and a symbol with s mod 112 < 16 is a
probe symbol. The first block's probe uses the frame pattern F, and the probes of the other blocks
use the block pattern P. Probe symbol j (0 to 15) is +16384 + 0j when bit j of the pattern is 0 and
-16384 + 0j when it is 1. Bit 0 is sent first.


Equalizer
=========

Probe search and lock
---------------------

Each channel has a phase bit p. A pass runs at each sample whose arrival index (counted per channel)
has parity p, and that sample is the on-time sample of the symbol. p is 1 after reset, so samples 0
and 1 form the first symbol.

The correlator keeps two 16-bit sign registers per axis and channel, one per sample parity. Each
sample shifts its sign (1 when negative) into bit 15 of the register of its parity, after a right
shift by one, for I and for Q. The score against a pattern T is ``16 - 2 popcount(reg ^ T)`` per axis,
and the metric is the larger of the two magnitudes.

.. list-table:: Lock states
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - UNLOCKED
     - Each sample is scored against F in the register of its parity. A metric of 16 (all sixteen
       signs of I or of Q agree with F, in either polarity) moves the channel to TENTATIVE, sets p to
       the parity of this sample and makes it the on-time sample of s = 15. A pass runs at it as a
       probe symbol.
   * - TENTATIVE
     - The F search stops. At the end of the first block probe (s = 127) the p register is scored
       against P. A metric of 12 or more moves the channel to LOCKED, otherwise it returns to
       UNLOCKED and the frame is dropped.
   * - LOCKED
     - At each probe end (s = 112 b + 15) the p register is scored against the expected pattern (F
       for b = 0, P otherwise). Below 12 is a miss. Two misses in a row return the channel to
       UNLOCKED and drop the frame.

The search runs only while UNLOCKED and needs a full match, because random data symbols matched a
threshold of 14 about once per 1,000 symbols in the model and pulled a good frame off its position.
A false entry on data costs at most one block, until the check at s = 127.

A pass is locked when the state is TENTATIVE or LOCKED. Only locked passes update taps, produce
symbols for the demapper and feed the estimators. Unlocked passes still run, slice as data symbols
and write their decision to the history. After s = 112 B - 1 the next pass has s = 0 and starts a new
frame.

A channel whose active enable bit is 0 ignores its samples completely and is held UNLOCKED, so a later
enable takes effect at once. When a frame start makes a locked channel disabled, the pass at that
sample still runs, unlocked, and the samples after it are ignored. A disabled channel has no partial
codeword, because its settings only change at a frame start.

Settings
--------

A channel has a pending and an active copy of the settings of the configuration packet. A valid packet
writes pending. While the channel is UNLOCKED it also writes active. Pending is copied to active at
the pass that starts a new frame (s wraps to 0, or TENTATIVE entry). Everything about a frame
(modulation, B, rate, iteration limit, LLR scale, patterns) comes from the active settings latched at
its start. The rate and the iteration limit travel with the codeword into the decode queue, so a
queued codeword is always decoded with the settings of its frame.

Filter lane
-----------

Samples x are 16-bit I/Q in Q1.15. A pass at on-time sample i uses the 32 samples
X_i = (x_i, ..., x_{i-31}) and the decisions of the channel's previous 32 passes
D = (d_{-1}, ..., d_{-32}), with d_{-1} the most recent. Taps are complex, 16-bit Q2.14, 32
feedforward (w_k) and 32 feedback (b_k) per channel. After reset w_0 = 16384 + 0j and all other taps,
samples and decisions are 0.

::

   y = sat16( round( (sum_k w_k x_{i-k} + sum_k b_k d_{-1-k}) >> 14 ) )

Complex products and the accumulation are exact (at least 40 bits). The decision d is the probe
reference at a probe position and the slicer output for the active modulation otherwise. The error
is ``e = sat16(d - y)``, per axis. Each pass writes its decision to the decision history, locked or
not.

One pass is 64 lane cycles, 32 feedforward and 32 feedback multiply-accumulates, and passes of any
channels run back to back, so the lane's raw capacity is one sample every 32 cycles, summed over all
channels. When acquisition moves a channel's sample phase, one extra pass runs, and the lane must
drain it before the channel's two staging slots overflow. The accepted rate is therefore one sample
every 35 cycles on average, summed over all channels, and one channel may take all of it. At 35 cycles
the lane gains 6 cycles per symbol and drains the extra 64 cycles within 11 symbols.

LMS lane
--------

The update of a pass is applied by the channel's next pass, behind that pass's tap reads. The pass at
i carries the update of the previous pass at i' (samples X_i', decisions D', error e'), if that pass
was locked:

::

   w_k <- sat16( w_k + round( (e' * conj(x_{i'-k})) >> (16 + mu) ) )
   b_k <- sat16( b_k + round( (e' * conj(d'_{-1-k})) >> (16 + mu) ) )

mu is 4 when the previous pass was a probe symbol and 6 when it was a data symbol. The filter output
of a pass uses the taps before the update that it carries, so the output of pass n uses the taps after
update n - 2. The result does not depend on timing. The update of a channel's last pass stays pending
until the channel's next pass.

A pass and the update it carries need up to 34 samples, while the sample ring holds 32 per channel.
New samples therefore wait in a staging buffer of 2 samples and 1 decision per channel, for all 16
channels, and are written to the ring once the slots that they replace have been read. A channel's
staged samples leave when its pass starts in the lane, and passes start in arrival order, one every 64
cycles, so the accepted rate holds for channels that send in a fixed cyclic order. A sample that
finds its channel's staging full is dropped. The channel counts an overrun and becomes UNLOCKED, and
its frame is lost.

After core reset the equalizer clears the tap and history memories in 512 cycles. Samples that arrive
before that ends are ignored.

Slicer
------

On each axis the slicer picks the nearest of the M levels (2a - M + 1) D, a = 0 to M - 1. Ties go to
the larger level and values beyond the outermost levels take the outermost level.

========== ===== ============================
Modulation D     Levels per axis
========== ===== ============================
BPSK       16384 2 on I, Q decision is 0
QPSK       11584 2
16-QAM     5120  4
64-QAM     2560  8
========== ===== ============================

Gain and frequency estimators
-----------------------------

A locked pass at a probe position adds ``ref_sign * x_i`` to a complex accumulator C per channel,
without rounding, with ref_sign +1 for pattern bit 0 and -1 for bit 1. At the probe end
(s = 112 b + 15) the estimators give:

::

   G              = |C_I| + |C_Q|
   fe_corr_gain   = sat16(16384 - (G >>> 4))
   C16            = sat16(C >>> 4)            per component
   fe_corr_freq   = sat16((C16_Q * C16prev_I - C16_I * C16prev_Q) >>> 15)

fe_corr_freq is 0 when the channel has no previous probe result since it became locked. After the
probe end C16prev takes C16 and C is cleared. A TENTATIVE entry starts C afresh with the entry pass.
Each probe end gives one ``fe_corr`` pulse. Pulses of
different channels leave in order, at most one per cycle.


Demapper
========

Per axis value y, the demapper forms max-log values L:

========== ============================================================
Modulation L values per axis
========== ============================================================
BPSK       L0 = y_I (I axis only)
QPSK       L0 = y
16-QAM     L0 = y, L1 = 2D - abs(y)
64-QAM     L0 = y, L1 = 4D - abs(y), L2 = 2D - abs(abs(y) - 4D)
========== ============================================================

L > 0 favours bit 0. Bits enter the codeword stream as the I bits (L0, L1, L2) followed by the Q bits.
Each value becomes a 4-bit LLR, ``clamp((L * scale + 2048) >>> 12, -7, +7)``, with the channel's LLR
scale. Only data symbols of locked passes produce LLRs.


Deinterleaver and page pool
===========================

Codeword bit p = 48 b + j (block column b from 0 to 23, bit j from 0 to 47) is sent as stream index
t = 24 j + b, and a frame's LLRs arrive in t order.

The pool is 1,536 words of 64 bits, each holding 16 LLRs (nibble n in bits 4n+3 to 4n). It is split
into 64 pages of 24 words (384 LLRs). Pool word a lives in bank a mod 3 at row a div 3. LLR t of a
codeword is in page ``pages[t div 384]``, word ``(t mod 384) div 16``, nibble ``t mod 16``.

- The writer takes the lowest free page for a channel's first LLR and after each 384 LLRs.
- With no free page the codeword is dropped. Its pages are freed, the channel's drop counter
  increments and the rest of the frame's LLRs are ignored. A frame abort drops a partial codeword the
  same way.
- A complete codeword (1,152 LLRs) joins the decode queue with its channel, its three pages, rate,
  iteration limit, modulation, sequence number and the channel's drop counter, which is then cleared.
- The sequence number is the channel's codeword counter (0 after reset), taken at the codeword's
  first LLR. The counter increments for all codewords, also for those dropped later.
- 64 pages hold at most 21 complete codewords, so a queue of 21 entries cannot overflow.

The loader reads the head codeword in deinterleaved order through the load port and pops it once it is
in a posterior bank, which frees its pages. The bank arbitration is given in ``interface.rst``.


LDPC codes and decoder
======================

Codes
-----

All codes have n = 1,152, Z = 48 and 24 block columns. Row r (0 to 47) of layer l connects through
block (l, b) with shift s to bit ``(r + s) mod 48`` of block column b. The parity part of each code
is dual-diagonal in the last M columns. The information bits are codeword bits 0 to K - 1.

The base matrices are ours, generated by ``model/ldpc_code.py`` (seed 20261), which writes
``model/code_tables.json`` and ``rtl/ldpc_code_table.v``. The script also orders the layers and the
blocks in each layer to avoid posterior stalls. The table below is read from ``code_tables.json``.

==== ====== ========== ========= =========== ===== ================== ==================
Rate Layers Info cols. K         Nonzero (E) Girth Row weight         Cycles/iteration
                                                                       (N = 8 / N = 6)
==== ====== ========== ========= =========== ===== ================== ==================
1/2  12     12         576       86          6     7 to 8             516 / 688
2/3  8      16         768       79          6     9 to 10            474 / 632
3/4  6      18         864       74          6     12 to 13           444 / 592
==== ====== ========== ========= =========== ===== ================== ==================

No code has a 4-cycle. The densest code stays within 88 nonzero blocks and no row exceeds a weight
of 16. The cycles per iteration are the model's schedule with the pipeline latency below. The bench
measures the real figure from the codeword headers.

``ldpc_code_table`` is a combinational ROM with inputs ``rate[1:0]`` and ``index[6:0]`` and outputs
``column[4:0]``, ``shift[5:0]``, ``last_in_layer`` and ``last_in_code``. Its entries are in processing
order, layer by layer.

Offset min-sum arithmetic
-------------------------

The decoder follows the layered offset min-sum algorithm (Design of Quasi-cyclic LDPC decoder for 5G
NR, section 2.5.4) with an offset of 1. Posteriors are 8 bits, saturated to [-127, 127]. Loading sets
P to the LLR, sign-extended.

For each row r of layer l, over its blocks in table order:

- ``Q = sat127(P - R_old)``, with R_old = 0 in the first iteration of a codeword.
- The row keeps the signs, min1 and min2 of ``|Q|`` saturated to 15 (min1 <= min2), idx (the
  position of the first min1 in table order) and the parity of all signs.
- Entry e gets ``m = max((e == idx ? min2 : min1) - 1, 0)`` and ``R_new = -m`` when the sign parity
  XOR the sign of Q_e is 1, else ``R_new = m``.
- ``P_new = sat127(Q + R_new)``.

A codeword runs for its iteration limit, with no early stop. The hard decision of a bit is 1
when its final posterior is negative. The unloader computes all parity checks from the hard
decisions and sends the codeword packet.

Row groups and lanes
--------------------

With N node units (``NODE_UNITS``) a layer has S = 48 / N row groups (S = 6 at N = 8, 8 at N = 6).
Row group g holds rows r = g + S k for k = 0 to N - 1, one per node unit. Posterior word w (0 to
S - 1) of block column b holds bits j = w + S k in lane k. A row group reading block (l, b, s) reads
word ``(g + s) mod S``, and row k of the group takes the lane ``(k + ((g + s) mod 48) div S) mod N``
through the rotation network.

Schedule and pipeline
---------------------

Layers are processed in table order, in each layer the row groups g = 0 to S - 1, and in each row
group the layer's blocks in table order, one posterior word per cycle. A row group of d blocks takes
d cycles, so

::

   cycles per iteration = S E + L s = (48 / N) E + L s

with L layers and s the average stall at a layer boundary. A read of a posterior word whose write-back
is still pending stalls. The scoreboard holds one flag per word (24 S flags), so only the word that is
needed stalls, and the read waits until the cycle after the write.

The posterior loop has six stages, SRAM registers included:

#. Posterior read into the register at the macro pins.
#. Bank select, rotation and subtraction of the old check message.
#. Node unit compare, write-back FIFO write.
#. Write-back FIFO read, minimum select and add, once the row's minima are known.
#. Inverse rotation.
#. Posterior write.

The model's schedule writes a word read at cycle t of a row group of d blocks at cycle t + d + 5. With
the current tables no read stalls at either N, and the stall stays 0 for a latency of 4 to 8, so
s = 0. Each stage added to the loop would cost up to 12 cycles per rate-1/2 iteration if the order
could no longer hide it.

The old check messages of a row group are read ahead of stage 2 from ``check_even`` (rows with even k)
and ``check_odd`` (odd k), N/2 words from each per row group.

Two posterior banks alternate. Bank 0 takes even codewords, bank 1 odd ones. A bank passes from the
loader to the decoder and then to the unloader, and belongs to one of them at a time. The loader fills
one bank while the decoder works on the other. The parity check of a finished codeword runs in the
unloader, off the decoder's time.


Memory map
==========

In the table c is the channel, k the tap or lane index, b the block column, l the layer and g the row
group.

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 28 14

   * - Instance
     - Macro
     - Address
     - Word
     - Ports
   * - ``taps_ff``
     - 2P 512x32
     - 32 c + k
     - w_k, I in [15:0], Q in [31:16]
     - A filter and readback read, B update and clear
   * - ``taps_fb``
     - 2P 512x32
     - 32 c + k
     - b_k, I in [15:0], Q in [31:16]
     - as ``taps_ff``
   * - ``history_samples``
     - 2P 512x32
     - 32 c + (n mod 32), n the channel's sample number
     - x_n, I in [15:0], Q in [31:16]
     - A read, B staged write and clear
   * - ``history_decisions``
     - 2P 512x32
     - 32 c + (pass number mod 32)
     - d, I in [15:0], Q in [31:16]
     - A read and readback, B write and clear
   * - ``deint_bank0`` to ``deint_bank2``
     - 1P 512x64
     - pool word a at bank a mod 3, row a div 3
     - 16 LLRs, nibble n in [4n+3:4n], written per nibble with the mask
     - single port, writer before loader
   * - ``posterior0_lo``, ``posterior1_lo``
     - 2P 256x32
     - S b + w (144 words at N = 8, 192 at N = 6)
     - lanes 0 to N/2 - 1, lane k in [8k+7:8k]
     - A decoder and unloader read, B decoder and loader write
   * - ``posterior0_hi``, ``posterior1_hi``
     - 2P 256x32
     - S b + w
     - lanes N/2 to N - 1, lane N/2 + k in [8k+7:8k]
     - as ``_lo``
   * - ``check_even``, ``check_odd``
     - 2P 512x32
     - (l S + g) (N/2) + k div 2, at most 288 words
     - {4'b0, signs[15:0], idx[3:0], min2[3:0], min1[3:0]}, sign bit e set when Q_e < 0
     - A read ahead, B write
   * - ``writeback_lo``, ``writeback_hi``
     - 2P 256x32
     - ring pointer
     - Q values, lanes split as the posterior banks
     - A read, B write

At N = 6 the upper byte of each posterior word is unused. Bank 0 holds even codewords and bank 1 odd
ones. The macros are 96,267 um2 (2P 256x32), 150,650 um2 (2P 512x32) and 150,103 um2 (1P 512x64) from
their LEF, 1.93 mm2 in all.

No two-port macro sees a read and a write of one address in one cycle:

- Taps are written by the update behind the filter's read of the same tap, at least one cycle later.
- History slots are written from staging only after the pass has read the slot.
- A posterior read waits for its pending write (scoreboard), and the loader and unloader do not share
  a bank with the decoder.
- A check message is read one iteration after it was written.
- The write-back ring holds at most one row group and the pipeline, far below 256 words.


Sizes and margins
=================

Iteration cycles
----------------

At N = 8, E = 88 and L = 12, the work is 6 x 88 = 528 cycles, so the 600-cycle target leaves
s <= 6. The same formula gives 8 x 88 + 12 x 6 = 776 at N = 6 and 4 x 88 + 12 x 6 = 424 at N = 12.
With the current rate-1/2 table (E = 86, s = 0) it gives 516 cycles at N = 8 and 688 at N = 6.

N = 12 would need 96-bit posterior words, which the two 32-bit macros of a bank cannot hold. The
memory list supports N = 6 and N = 8.

Input rate limit
----------------

The highest accepted input rate is the lower of two rates.

- Lane. A pass takes 64 cycles and runs once per two samples, so the lane's capacity is one sample
  every 32 cycles, summed over all channels. With the margin for a phase move at acquisition the
  accepted rate is one sample every 35 cycles, and a frame then needs 70 x 112 B cycles, 15,680 at
  64-QAM.
- Decoder. A codeword needs its iteration limit times the cycles per iteration, plus a pipeline tail
  of d + 5 cycles. A frame brings 1,152 LLRs in 2,688 / m samples, 448 at 64-QAM.

For one channel at 64-QAM, rate 1/2, 20 iterations and N = 8 the decoder needs 20 x 516 + 13 =
10,333 cycles per codeword and the lane 15,680, so the lane sets the limit at one sample per 35
cycles. The decoder takes over above 15,680 / 516 = 30.4 iterations, and at 31 iterations the limit
is 31 x 516 / 448 = 35.7 cycles per sample. At N = 6, 20 x 688 + 13 = 13,773 cycles still fits under
15,680. At the design targets of 600 and 776 cycles the decoder needs 12,000 and 15,520 cycles, both
under 15,680.

Above the limit the page pool absorbs bursts until it runs out of pages, after which codewords are
dropped and counted. A channel that sends faster than its staging can drain loses samples and its
lock. Both outcomes are listed in ``interface.rst``.

Sixteen channels at the real rate
---------------------------------

Sixteen channels at 38,400 symbols/s need 614,400 passes a second. At 64 cycles each the lane is busy
39.3 M cycles a second, 34.2% of 115 MHz.

At 64-QAM a codeword is 224 symbols including the probes (16 in every 112), so sixteen channels finish
16 x 38,400 / 224 = 2,743 codewords a second, one every 41,927 cycles on average. At 20 iterations a
codeword takes 12,000 cycles at the 600-cycle target and 10,320 with the current tables, 28.6% and
24.6% of the decoder. Lower orders bring codewords more slowly. The bench cannot run this case inside
50,000 cycles, so it is shown by this arithmetic and the bench runs one channel at the lane's limit.

SRAM read and hold
------------------

At the slow corner (1.08 V, 125 C) the macros give data 5.25 ns (2P 256x32), 6.56 ns (2P 512x32) and
6.42 ns (1P 512x64) after the clock, before the 5% derate. The period less the 0.26 ns uncertainty
leaves 8.435 ns.

========== =============== ============= =================== =========================
Macro      Access (slow)   With derate   Left of 8.435 ns    With the 0.8 ns clock lead
========== =============== ============= =================== =========================
2P 256x32  5.25 ns         5.51 ns       2.92 ns             3.72 ns
2P 512x32  6.56 ns         6.89 ns       1.55 ns             2.35 ns
1P 512x64  6.42 ns         6.74 ns       1.69 ns             2.49 ns
========== =============== ============= =================== =========================

The remainder covers the wire to the register at the pins and its setup, so each SRAM output goes
straight into a register placed at the macro, with no logic in front of it.

Macro inputs need a long hold at the slow corner, 0.85 ns on addresses and up to 1.05 ns on data and
bit masks, against 0.34 to 0.41 ns at the fast corner. With a balanced clock tree, each of over a
thousand macro inputs would need about two delay cells. We clock the SRAMs early instead, on a branch
about 0.8 ns ahead of the registers around them at the slow corner. A data input then needs
1.05 - 0.8 + 0.05 = 0.30 ns from the launching clock and an address 0.10 ns, which a register and its
wire normally give. The lead adds the same 0.8 ns to all reads, and the input setup paths, which start
at registers and see setup times below 0.85 ns, keep more than 5 ns. At the fast corner the lead
shrinks with the buffer delays, and so does the hold. Delay cells that remain are counted with the
cells, and the 15 um halos on the pin side leave rows for them.

Port budgets
------------

The ``fe_`` ports have 5.65 ns of external delay each way and 0.26 ns of uncertainty, so
8.695 - 5.65 - 0.26 = 2.785 ns remain inside the block, counted from the mean clock arrival at the
block's registers. For an output:

::

   2.785 >= 1.05 (t_cq + t_wire) + (t_arrival - t_mean)

With the port register's clock within 0.3 ns of the mean, 2.37 ns remain for clock-to-output and
wire, about 2 ns of it for the wire. Inputs see the same budget for wire and setup. Each ``fe_`` pin
therefore has a register within about 100 um of the west edge and no logic on either side.

The host link has 20 - 9 - 0.6 = 10.4 ns each way. Its inputs are registered at the pins as well, and
its outputs come from flops through the output buffer's slot select.

Timing margins by stage
-----------------------

Sign-off extracts the routed layout with the kit's nominal rules and times the slow corner with the
capacitance times 1.12 and the fast corner with it times 0.88. Every stage of the flow estimates each
corner the same way (``flow/rc.tcl``): the platform's layer values times those factors and times 1.03,
the ratio of extracted to estimated wire capacitance over 515 nets of route-4.

Each stage repairs setup at slow to a positive margin, which covers what the next stages take away:

================ ========== ===============================================================
Stage            Margin     Movement measured to the next stage (runs cts-b, route-d)
================ ========== ===============================================================
Placement        0.4 ns     -0.28 ns to the tree (clock skew and OCV on the tree)
Clock tree       0.3 ns     -0.61 ns to the global routes (detours the estimate misses)
Global route     0.2 ns     extraction after detailed routing
================ ========== ===============================================================

The flow also holds data nets to a transition of 1.5 ns at slow (60% of the library's 2.507 ns) and
keeps 20% below the Liberty capacitance limits, because the 121 slew misses of signoff-2 were long
nets on weak drivers whose routed load came out above the estimate. Clock pins are buffered above
0.13 ns at slow, which keeps them under the specification's 150 ps at typical. Hold is repaired to
0.05 ns in ``func`` and, for the crossings and reset synchronizers that only ``shift`` times edge to
edge, to 0.05 ns in ``shift`` at every corner before global routing.

Utilization and outline
-----------------------

The outline is a rectangle of 1.4:1 (width to height). At RTL freeze its area was set so that the
base netlist, standard cells plus SRAMs, fills 50% of the core. The RTL was frozen at commit 54a799c.
The outline stays, while the RTL has changed twice since: the equalizer's error computation at f3588c2
(signoff-2's worst path, 22 cell stages from ``u_filter_lane.rounded_q`` to ``error_q``, now 15 to 17)
and the readback of a channel that keeps receiving at 2f27ffa (bench-7). The base RTL of record is
2f27ffa, whose netlist has 75,031 cells (50.06% of the core, place-8).
Its synthesized netlist (run freeze-synth in ``runs/``) has 74,260 cells at eight node units.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 3080.64
     - 2205.00
     - 6.793
   * - Core
     - 3060.48
     - 2184.84
     - 6.687

- Standard cells 1,412,882 um2 and SRAMs 1,931,808 um2 give 3.345 mm2, which is 50.0% of the core.
- The final revision's 2,500 cells at the base netlist's mean of 19.0 um2 add 0.048 mm2, which gives
  50.7%, below the limit of 54%. The limit would allow 0.27 mm2 of cells above the base.
- Scan replacement, the clock trees, the reset tree and repair add about 10 points after synthesis
  (55.5% placed, 59.9% after the clock tree in the trial runs). The 50% and 54% rules count the
  synthesized netlist, as the utilization check does.

The plan's first estimate of 31,000 cells (0.56 mm2, a core of 2.64 x 1.89 mm) was far below the
synthesized count, because the per-channel state of sixteen channels, the decode queue and the two
MAC lanes' pipelines are mostly flip-flops (see ``runs/synth_node_units.rst``). The frozen netlist
has 16,558 flip-flops, 2,002 buffers and inverters, 55,685 other cells and the 15 SRAMs. We keep eight
node units, the planned value. Six would also meet the cycle bound of the specification (requirement
3), which is 776 cycles per iteration at six node units against the 688 they take, but would save
only 3% of the cells.


Floorplan
=========

A horizontal logic spine runs through the middle of the core from the ``fe_`` registers at the west
edge to the host FIFOs at the east edge, in data-flow order. Macros stand in three columns above and
below it, north macros in R0 and south macros in MX, so that their pins (Metal2, bottom edge) face the
spine. Signals cannot cross a macro vertically, because Metal5 is horizontal and Metal1 to Metal4 are
blocked over it. An outer macro faces a secondary channel of about 80 um behind the inner one and
reaches the spine through the column gaps.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Column
     - North, spine outward
     - South, spine outward
   * - West
     - ``taps_ff``, ``taps_fb``
     - ``history_samples``, ``history_decisions``
   * - Middle
     - ``check_even``, ``deint_bank0``, ``deint_bank2``
     - ``check_odd``, ``deint_bank1``
   * - East
     - ``posterior0_lo``, ``posterior0_hi``, ``writeback_lo``
     - ``posterior1_lo``, ``posterior1_hi``, ``writeback_hi``

The columns are 685 um, 784 um and 703 um wide, and with two gaps of at least 120 um they take
2,413 of the 3,060 um of the frozen core. The tallest stacks are the middle north (219.8 + 2 x 191.3 + 2 x 80 = 762 um)
and the east south (3 x 137.0 + 2 x 80 = 571 um), which leaves a spine of about 850 um in the
frozen core, 2,185 um high. Halos are at most 15 um on the pin side.

- The spine between the west and middle columns will take the final revision's estimator. The
  floorplan puts a partial placement blockage (45% density) on it. Global placement honours the
  density, but legalization treats the blockage as a full one, so the base's spine holds no cells
  after placement (0 cells, place stage of signoff-3). In the final revision the blockage is replaced
  by a fence of the same box (an exclusive region, flow/place.tcl) for the estimator: its named
  cells and the unnamed logic that only feeds them or only they feed. Unfenced, it landed east of
  the spine, at x 1,547 to 1,892 um (run final-route-1).
- ``fe_`` pins are placed on the west edge within the spine's height, host pins on the east edge and
  the south pins in the column gaps. One pin script, which finds ports by name, serves both revisions.


Clocks, resets and test
=======================

Clocks
------

``core_clk`` enters from the south through a column gap. The SRAM clock pins hang on an earlier
branch, about 0.8 ns ahead of the registers at their pins at the slow corner. The ``fe_`` port
registers sit within 0.3 ns of the mean clock arrival. Fanout is at most 8. ``host_clk`` reaches only
the host side of the FIFOs and the host pin registers. Crossings are Gray-pointer FIFOs and
``sync_2ff`` synchronizers, bounded by a maximum delay of 8 ns.

Explicit clock gates (``clock_gate``, test enable from ``scan_en``) are placed where an enable already
exists:

- the equalizer lanes,
- the demapper,
- the deinterleaver,
- the decoder pipeline,
- the per-channel configuration registers.

Resets
------

``core_rst_n`` and ``host_rst_n`` are asserted asynchronously and released through ``reset_sync`` in
their own domain. Flops have an asynchronous active-low reset from the local synchronized reset of
their domain, and memories have none. A domain sees the other domain's reset only through a
synchronizer and applies it as a synchronous clear. The behaviour at the ports is in
``interface.rst``.

Scan
----

The design has full scan in 8 balanced chains, stitched by the flow. ``scan_out`` is tied low in the
RTL. A chain stays in one clock domain or crosses it through a lockup latch, and no chain ends on a
synchronizer's first stage. In the ``shift`` mode both clock ports carry a 25 MHz tester clock, and
``scan_mode`` = 1 holds the SRAM enables off and takes the reset synchronizers out of the path.


Spare cells, decoupling cells and ECO routing
=============================================

From release 1.1 both revisions are ready for a change in the metal layers alone. A late fix of the
final revision's estimator, which is still being qualified on fading channels, must then only rewire
cells that are already placed. Three things serve that: spare clusters, decoupling cells placed
before detailed routing, and an ECO stage that routes only the nets that it changes.

Spare clusters
--------------

A cluster holds the following cells:

============================ ===== ==============================================
Cell                         Count Use
============================ ===== ==============================================
``sg13g2_inv_2``             2     spare gate
``sg13g2_nand2_2``           2     spare gate
``sg13g2_nor2_2``            2     spare gate
``sg13g2_xor2_1``            1     spare gate
``sg13g2_mux2_2``            1     spare gate
``sg13g2_a21oi_1``           1     spare gate
``sg13g2_o21ai_1``           1     spare gate
``sg13g2_buf_4``             1     spare gate
``sg13g2_sdfrbp_1``          1     spare flop
``sg13g2_antennanp``         2     spare antenna diode, unconnected
``sg13g2_tielo``             2     ties the inputs
``sg13g2_tiehi``             2     ties the inputs
============================ ===== ==============================================

The 12 spare gates and the flop have 25 inputs to tie. Liberty's ``default_max_fanout`` of 8 binds a
tie cell as any other driver, so a cluster needs four ties where the first sketch had two, and each
drives at most 8 inputs (the map is ``spare_gates`` in ``flow/settings.tcl``). The spare ties keep
7 loads in hand, so that a change can take a constant of either polarity without a new cell. A cluster
is 234 um2. The diodes are there because a metal-only change cannot add a cell, and a new wire of
about 200 um to a spare input reaches the kit's antenna ratio.

Every cell is named ``spare_<cluster>_<role>`` (``spare_12_nand1``, the ties ``spare_12_tielo0`` on net
``spare_12_lo0``), so that the scan stitching, the scan-shift simulation, the utilization check, the
clock report and the spare check find them or leave them out by name.

- Gate inputs go to the cluster's ties and outputs stay open. Gates, diodes and ties are
  ``dont_touch``. Their supplies are joined before that is set, because ``global_connect`` skips a
  ``dont_touch`` cell.
- The flop is left free, since a ``dont_touch`` flop stops the tree builder (ODB-0370). Its clock
  pin is on ``core_clk`` before clock-tree synthesis, or on ``host_clk`` where most flops within
  100 um are host-clock flops, so that the tree balances it and a change can use it without a new
  clock branch. Its reset is the domain's synchronized reset after the scan-mode bypass
  (``core_local_rst_n``, ``host_local_rst_n``), from which the tree stage builds the reset tree. D, SCD
  and SCE are tied low, and the flop is on no scan chain.

``flow/spares.tcl`` inserts the clusters in the place stage, after global placement and the scan
chains and before legalization. Grid points lie 200 um apart from the core's corner. A point takes a
cluster when rows lie under all four corners of a 30 x 11 um box around it and no corner falls in a
keep-out: a macro with its 10 um halo, the 60 um pin channel in front of a macro's pin edge (where the
capture registers, input drivers and hold buffers of its pins sit, as ``sram_pin_distance_max``), or a
placement blockage. In the final revision the grid is doubled, with points at the centres of the grid
squares as well, over the box from the estimator's fence to the demapper's registers (the middle 80%
of ``u_demapper`` cells), where a late change of the estimator or of the equalizer-to-demapper path
would land. Clusters inside the fence join the estimator's group.

=========================== ========== ========== ==========
Figure (place stage)        Base       Final      Plan
=========================== ========== ========== ==========
Grid points free            90         98 + 17    about 110
Clusters on core_clk        87         112
Clusters on host_clk        3          3
Spare gates and flops       1,080      1,380      about 1,300
Cells in clusters           1,620      2,070
Area                        21,065 um2 26,917 um2
Share of the core           0.32%      0.40%      0.35%
=========================== ========== ========== ==========

The base has fewer clusters than planned, because the pin channels and the spine blockage (8 grid
points in the base) keep out more of the core than the plan's estimate of 4.5 mm2 of standard-cell
area allowed. The spares count in utilization and in the cell count: the final revision's
synthesized 50.73% (rec-1) plus 0.40% of spares stays under 54%. A hand-off list of each revision's
spares (name, cell, place, orientation, tie nets) is one of the views.

Decoupling cells
----------------

``sg13g2_decap_8`` and ``sg13g2_decap_4`` go into free sites in the route stage, after the repairs at
global route and before detailed routing, so that the router sees their Metal1. Placed after routing
they broke the Metal1 spacing rule. They are placed LOCKED, because the kit's decap cells are CORE
SPACER like fill: a fill removal or a legalization would otherwise take or move them.

Between the rails a ``decap_8`` holds 35.5 fF and a ``decap_4`` 17.9 fF at typical (ngspice with the
kit's models, 1.20 V, 25 C; 33.8 and 17.1 fF at slow, 36.9 and 18.6 fF at fast), and they leak 0.79
and 0.40 nW (Liberty, typical).

The amount follows the switched charge per core cycle of each 200 um tile. ``scripts/decap_charge.py``
sums the internal and switching power of the standard cells in each tile from the per-instance power
of sign-off's power check on the bench's workload (run release-5, 890 pC per cycle in the base and 893
in the final), divided by 1.2 V and 115 MHz, and writes ``flow/decap_charge_<revision>.tcl``. A tile's
target is its charge over a droop of 10% of the supply (0.12 V), which no busy tile can hold: the
busiest tiles switch 16 to 17 pC per cycle, a target of about 140 pF, while all their free sites
would hold about 40 pF. The rule is therefore:

- every gap between cells gives a quarter of its sites to the ECO, half at each end, beside the cells
  whose repairs would need them;
- no decap within 10 um of a spare cluster, so that a metal-only change finds room for its wiring and
  diodes;
- in a tile whose target is below the capacity of the remaining sites, each gap takes only the share
  that the target needs;
- tiles without switched charge (rows far from the logic at the west and east edges) take none.

The decaps of the busiest tiles therefore sit in the gaps of the equalizer lanes, the decoder's
posterior path and the clock-tree leaves around them, where the charge is switched. In the route stage
of scratch run s11a the base took 77,098 decaps (0.894 mm2, 2,461 pF against a target of 7,418 pF, 38%
of the free row area), and 106 of its 151 tiles with switched charge were limited by their free sites;
the busiest tiles took 22 to 25 pF, 57% to 60% of their free row area. The final revision took 79,426
(0.919 mm2, 2,528 pF). ``scripts/decap_report.tcl`` (``make decap-report``, one of the own checks)
writes each tile's charge, decap area, capacitance and share of the free row area, and
``runs/decap.png`` and ``runs/decap_final.png`` show where the decaps (blue) and spare clusters (red)
sit.

ECO routing
-----------

The ECO stage detailed-routes only the nets that it changed or moved (``eco_reroute_all`` 0), and every
other wire of the route stage stays, so that the die is detailed-routed once. A metal-only change needs
the same: it must route its own nets and leave all others as they are. The stage prints the number of
nets that its detailed route routes and its time.

Its repairs need sites. A decap under a new or resized cell, or within 2 um of it, is removed by name
before legalization, and legalization, which treats the LOCKED decaps as obstacles, places the cell in
the freed sites or in the gaps' reserve. Decap then goes back only into freed sites that are still
empty, before the route, and plain fill takes every other free site after it. The stage prints the
decap count before and after. A metal-only change removes no fill and no decap.

Release 1.2, the metal-only change, will compare its layout with release 1.1's by ``[frozen] keep =
["base_layers", "pins", "pin_order", "outline"]``. Its start is 1.1 built again from 1.1's sources,
and that build must first equal 1.1's layout digests (``runs/layouts_1.1.txt``), so that the change is
checked against the layout that was released. Each release keeps its digests in a file of its own.


Verification
============

The reference model in ``model/`` and the RTL agree bit for bit on everything above. The testbench
checks the block from its ports. Its workload run puts codeword traffic on one channel at the lane's
limit, decodes at least two rate-1/2 codewords back to back at 20 iterations, and reports
``FIGURE iteration_cycles`` (the worst cycles per iteration from the decoder cycles in the headers,
at most 600) and ``FIGURE cycles`` (the run length, below 50,000). It also checks each header's
arrival against its codeword's last sample.

The block is flat, so there is no hierarchy for flat timing to join.

Measured figures, with the runs that made them, are in ``runs/``. Cycles per iteration: 516 in steady
state and 517 from the workload's headers (rate 1/2, eight node units); decoder cycles per codeword at
20 iterations: 10,333.
