===================
Merope-RX interface
===================

Merope-RX sits between the channelizer and the host subsystem. Samples of sixteen channels come in on
the ``fe_`` ports at the west edge, and gain and frequency corrections go back on the same edge. The
host link at the east edge is a pair of 32-bit valid/ready channels on ``host_clk``, configuration
packets in and decoded codewords and readback packets out. Clocks, resets and scan come in from the
south. The signal processing behind these ports is specified in ``plan.rst``.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``host_clk``
     - in
     - 1
     -
     - Host link clock, 50 MHz (20 ns), asynchronous to ``core_clk``
   * - ``host_rst_n``
     - in
     - 1
     - async
     - Host link reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode, bypasses the reset synchronizers and holds SRAM enables off
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, low until the chains are stitched
   * - ``fe_sample_valid``
     - in
     - 1
     - core
     - A sample is present in this cycle
   * - ``fe_sample_channel``
     - in
     - 4
     - core
     - Channel of the sample, 0 to 15
   * - ``fe_sample_i``
     - in
     - 16
     - core
     - In-phase component, signed Q1.15
   * - ``fe_sample_q``
     - in
     - 16
     - core
     - Quadrature component, signed Q1.15
   * - ``fe_corr_valid``
     - out
     - 1
     - core
     - A correction is present in this cycle (one-cycle pulse)
   * - ``fe_corr_channel``
     - out
     - 4
     - core
     - Channel of the correction
   * - ``fe_corr_gain``
     - out
     - 16
     - core
     - Gain error, signed
   * - ``fe_corr_freq``
     - out
     - 16
     - core
     - Frequency error, signed
   * - ``host_in_data``
     - in
     - 32
     - host
     - Configuration packet word
   * - ``host_in_valid``
     - in
     - 1
     - host
     - ``host_in_data`` holds a word
   * - ``host_in_ready``
     - out
     - 1
     - host
     - The block takes the word in this cycle
   * - ``host_out_data``
     - out
     - 32
     - host
     - Codeword or readback packet word
   * - ``host_out_valid``
     - out
     - 1
     - host
     - ``host_out_data`` holds a word
   * - ``host_out_ready``
     - in
     - 1
     - host
     - The host takes the word in this cycle

The west edge has 37 inputs and 37 outputs, the east edge 68 host pins and the south edge 22 pins.
Each ``fe_`` input and output has a flop at the pin with no logic on either side. The host link's
inputs are registered at the pins. ``host_in_ready`` comes straight from a flop, and the other
``host_out_`` outputs come from host-domain flops through the select of a two-word output buffer. The parameter ``NODE_UNITS``
(6 or 8, default 8) selects the decoder width and changes no port.


Front-end ports
===============

A sample is taken in each cycle with ``fe_sample_valid`` high. There is no ready. The samples of a
channel are numbered by arrival, and channels may interleave in any order (the accepted rate under
Rates and backpressure holds for a fixed cyclic order). Samples of a disabled
channel are ignored.

A correction leaves as a one-cycle pulse on ``fe_corr_valid`` for each probe end reached by a locked
pass (TENTATIVE or LOCKED), also when the lock decision taken there drops the channel. Pulses leave at
most one per cycle and in the order of the probe ends, and their latency after the sample is not
specified. ``fe_corr_gain`` and ``fe_corr_freq`` are
defined in ``plan.rst`` (gain and frequency estimators).


Host link
=========

Both directions transfer a word in each ``host_clk`` cycle with valid and ready high. A word once
offered holds, with its valid high and its data unchanged, until a cycle with ready high, and ready may
wait for valid. The block keeps this rule on ``host_out_`` and sends a word in every cycle while the
host holds ``host_out_ready`` high and words wait. Bit 31 is the
start flag and is set only in the first word of a packet. The other words carry 31 bits of payload in
[30:0]. A receiver restarts packet parsing whenever bit 31 is set, which lets either side find the
next packet after a reset of the other.

Configuration packets
---------------------

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31
     - Start, 1
   * - 30:28
     - Type. 1 is channel settings, 2 is a readback request, other values are rejected
   * - 27:24
     - Channel
   * - 23:16
     - Marker, 0xA5, any other value is rejected
   * - 15:8
     - Length, the payload words that follow. Type 1 needs 3 and type 2 needs 0, else the packet is
       rejected
   * - 7:0
     - Reserved, ignored

A type 1 packet has three payload words, each with bit 31 = 0.

.. list-table:: Type 1 payload
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 1
     - 1:0
     - Modulation (0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM)
   * - 1
     - 3:2
     - Code rate (0 rate 1/2, 1 rate 2/3, 2 rate 3/4, 3 rejected)
   * - 1
     - 8:4
     - Iteration limit, 1 to 31 (0 rejected)
   * - 1
     - 16:9
     - LLR scale, unsigned
   * - 1
     - 17
     - Scale source (0 host scale, 1 estimated scale). Stored in both revisions, used
       only by the final revision
   * - 1
     - 18
     - Channel enable
   * - 1
     - 30:19
     - Reserved, ignored
   * - 2
     - 15:0
     - Block probe pattern P (bits 30:16 ignored)
   * - 3
     - 15:0
     - Frame probe pattern F (bits 30:16 ignored)

A word with bit 31 set inside a packet aborts it, and that word starts a new packet. Words with bit
31 = 0 outside a packet, including those after a rejected header, are discarded without being counted.
A rejected or aborted packet changes nothing and increments the 8-bit rejected-packet counter, which
saturates at 255. A valid type 1 packet writes the channel's pending settings after its last word.
When the channel is not locked the settings become active at once, otherwise at the channel's next
frame start.

A type 2 packet asks for one readback packet of the channel.

Reset defaults
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting (active and pending, all channels)
     - Value after core reset
   * - Channel enable
     - 1
   * - Modulation
     - QPSK
   * - Code rate
     - 1/2
   * - Iteration limit
     - 20
   * - LLR scale
     - 8
   * - Scale source
     - 0
   * - Block probe pattern P
     - 0x533E
   * - Frame probe pattern F
     - 0x066B
   * - Rejected-packet counter
     - 0
   * - Codeword counter (sequence number), drop counter
     - 0
   * - Lock state, phase bit
     - UNLOCKED, 1
   * - Taps, sample and decision history
     - w_0 = 16384 + 0j, all else 0

Codeword packets
----------------

A codeword packet has two header words and 24, 32 or 36 data words for rates 1/2, 2/3 and 3/4.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Word
     - Bits
     - Field
   * - 0
     - 31
     - Start, 1
   * - 0
     - 30:28
     - Type, 1
   * - 0
     - 27:24
     - Channel
   * - 0
     - 23:16
     - Sequence number, the channel's 8-bit codeword count taken at the codeword's first LLR (wraps)
   * - 0
     - 15:14
     - Code rate
   * - 0
     - 13:12
     - Modulation
   * - 0
     - 11:7
     - Iterations run, equal to the codeword's iteration limit
   * - 0
     - 6
     - Parity ok, all parity checks of the hard decisions are satisfied
   * - 0
     - 5:0
     - Data words that follow (24, 32 or 36)
   * - 1
     - 31
     - 0
   * - 1
     - 30:24
     - Drops, codewords of this channel lost since its previous codeword was queued (saturates at
       127)
   * - 1
     - 23:0
     - Decoder cycles, core cycles from the decoder's first posterior read of the codeword to its
       last posterior write
   * - 2 + j
     - 31:24
     - 0
   * - 2 + j
     - 23:0
     - Information bits 24 j to 24 j + 23, bit 24 j in bit 0

The information bits are codeword bits 0 to K - 1 (K = 576, 768, 864). A bit is 1 when its final
posterior is negative. The sequence number counts all codewords whose first LLR was written, so a
gap in it shows codewords lost anywhere after that point, while the drops field counts only those
lost in the page pool or to a lost frame.

Readback packets
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - [31] = 1, [30:28] = 2, [27:24] channel, [23:16] rejected-packet counter when the readback
       starts, [15:8] = 192, [7:0] = 0
   * - 1 to 64
     - Feedforward taps k = 0 to 31, two words each, I then Q
   * - 65 to 128
     - Feedback taps k = 0 to 31, two words each, I then Q
   * - 129 to 192
     - The channel's last 32 decisions, oldest first, two words each, I then Q

A readback request that arrives while the memories are cleared after a core reset (First cycle after
a reset) waits until the clearing ends, so it shows the reset defaults.

Each value word is ``{16'b0, value[15:0]}``. A readback of a channel that takes no sample after the
request starts when the channel has no pass in flight and shows all updates applied so far. The update
of the channel's last pass is still pending and is not included. A channel that takes a sample after
the request, or whose staging is full, keeps running its passes, so that no frame is lost. Its
readback then starts at once, and each tap and decision entry may come from before or after any of
those passes (see Conflicting requests).

Packets leave whole. The arbiter alternates between codeword and readback packets when both wait, and
a readback packet does not interleave with a codeword packet. A codeword packet waits from the end of
its parity check, which starts when the previous codeword packet has left the decoder and takes about
one iteration of its code, so two readback packets can come between two codeword packets.


Conflicting requests
====================

Requests meet in the following places. The outcome is fixed unless the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Deinterleaver writer and loader on one single-port bank in one cycle
     - The writer wins. ``ld_grant`` is low and the loader holds its request, so loading only slows
       down. The writer does not wait and buffers LLRs delayed by a bank busy with an earlier write.
   * - Page freed by ``cw_pop`` and page taken by the writer in one cycle
     - The freed page is free from the next cycle, so the writer takes the lowest page free before it.
   * - Loader or unloader against the decoder on a posterior bank
     - They never meet. A bank belongs to the loader, the decoder or the unloader in turn. The decoder
       starts on a bank only after the loader has finished it, and the loader refills a bank only
       after the unloader has read it.
   * - Decoder read of a posterior word with a write pending
     - The read stalls until the cycle after the write. Results do not depend on the stall.
   * - Filter read and LMS write of one tap
     - The write comes after the read, and the filter output uses the taps before the update.
   * - Readback read and LMS write of one tap
     - The order is free per word. A readback of a channel that receives no samples during the
       packet is exact. Otherwise each word may come from before or after an update.
   * - Configuration packet for a channel in use
     - A locked channel keeps its active settings until its next frame start, so a frame does not mix
       settings. Two packets before that start leave the second one pending. A queued codeword keeps
       the rate and iteration limit of its frame.
   * - Packet completing in the same cycle as the frame-start copy for its channel
     - A locked channel copies the earlier pending settings and keeps the new ones pending for the
       following frame. For an unlocked channel the packet's settings win in both copies.
   * - Disable of a locked channel
     - Takes effect at its next frame start, where the channel becomes UNLOCKED and ignores its
       samples. No partial codeword exists at that point.
   * - Readback request and codeword packet
     - Whole packets, alternating when both wait (Readback packets).
   * - Probe ends of several channels close together
     - Corrections leave one per cycle in probe-end order.


Rates and backpressure
======================

The block accepts one sample every 35 core cycles on average, summed over all channels, when the
channels send in a fixed cyclic order, as the channelizer does. A channel's staged samples leave when
its pass starts in the lane, and passes start in arrival order, one every 64 cycles. In another order
at that rate, a channel whose next sample comes while its pass still waits behind other channels'
passes finds its staging full. The lane's raw capacity is one every 32, and the margin drains the extra pass of a phase move at acquisition. A
single channel at one sample every 32 cycles works until its first lock moves its phase, which then
overruns its staging and loses that frame (the channel locks again at the next frame). The decoder
accepts one codeword per iteration limit times the cycles per iteration of its code. The lower of the
two sets the accepted input rate (see ``plan.rst``, input rate limit).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Outcome
   * - A sample finds its channel's staging full (2 samples)
     - The sample is dropped, the channel becomes UNLOCKED and its frame is aborted. The partial
       codeword is freed and counted in the channel's drop counter.
   * - A sample arrives while 15 passes wait in the pass queue, whatever its channel's staging holds
     - As for a full staging. This takes input far above the accepted rate for about 1,000 cycles.
       A pass joins the queue at the third ``core_clk`` edge after its sample, so the passes of the
       samples taken at the two edges before do not count.
   * - A codeword needs a page and none is free
     - The codeword is dropped, its pages freed, the rest of its frame ignored and the drop counted.
       The channel stays locked, so its next frame is received normally.
   * - Decode queue full
     - Cannot happen. 64 pages hold at most 21 complete codewords and the queue has 21 entries.
   * - Host holds ``host_out_ready`` low
     - The outbound FIFO (16 words) fills, the arbiter and the unloader wait, the decoder stops once
       both banks are finished, and codewords collect in the page pool until pages run out. Then
       codewords are dropped and counted. Configuration packets are still taken. The readback
       engine holds one readback request and the sequencer one more. A further readback request
       waits at the input, so the inbound FIFO fills behind it and ``host_in_ready`` falls. Nothing
       deadlocks, and traffic resumes when the host takes words again.
   * - Inbound FIFO full (16 words)
     - ``host_in_ready`` is low until the sequencer has taken a word.
   * - Inbound FIFO empty, outbound FIFO empty
     - The sequencer waits, ``host_out_valid`` is low.
   * - Sample input above the accepted rate for a short burst
     - Absorbed by the staging and the page pool. Samples or codewords are lost only as above.


Resets
======

Both resets are asserted asynchronously and released through two flops in their own domain. While
either domain is in reset, and until its release has been seen by the other domain, ``host_in_ready``
and ``host_out_valid`` are low, so no host link port accepts or offers a transfer. The host side sees
``core_rst_n`` only through its synchronizer, so both fall at the third ``host_clk`` edge after
``core_rst_n`` falls (the fourth if the synchronizer resolves late). Words taken before that are lost
with the inbound FIFO. The ``fe_`` ports
take no sample and give no correction while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Event
     - What is lost
     - What the other side sees
   * - ``core_rst_n`` alone
     - All channel settings (back to the defaults), lock states, taps and history, the page pool and
       decode queue, the codeword being decoded or sent, all counters, and both host FIFOs
     - The host side clears both FIFOs through its synchronizer. ``host_in_ready`` and
       ``host_out_valid`` go low. A codeword packet in progress stops without its end, and the next
       packet starts with bit 31 set. Inbound words not yet parsed are lost, and the host must send
       its settings again.
   * - ``host_rst_n`` alone
     - Both host FIFOs and any packet in progress on either side
     - The core sees ``link_down``. The sequencer drops a partial packet without counting it and keeps
       the settings it has. The arbiter takes and discards source words until a packet's last word has passed with
       ``link_down`` low, so the host never receives a packet without its first word. Equalization,
       lock and decoding go on. Words pushed toward the host while its side is closed are dropped,
       and codewords lost this way show as a gap in the sequence numbers.
   * - Both together
     - Everything above
     - Nothing until both are released

The running domain sees the other domain's reset only through a synchronizer, applied as a
synchronous clear. A pointer jump caused by the other domain's reset is never decoded as words,
because the reset indication reaches the reader before the pointer change can.

First cycle after a reset
-------------------------

We count the edges of a clock from the first one after its reset pin rises, with the pin rising clear
of that clock's edges. An edge of one clock at the same instant as an edge of the other does not count
as after it. The counts hold for one reset alone, while the other domain runs with its side of the link
open.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Event
     - Edge
   * - Local core reset ends
     - ``core_clk`` edge 2
   * - Tap and history memories cleared
     - ``core_clk`` edges 3 to 514
   * - First sample taken
     - ``fe_sample_valid`` high at ``core_clk`` edge 513 or later. Samples at edges 1 to 512 are
       ignored.
   * - Core side answers a core reset
     - ``core_clk`` edge 5
   * - Local host reset ends
     - ``host_clk`` edge 2
   * - Core side answers a host reset
     - The third ``core_clk`` edge after ``host_clk`` edge 5
   * - ``host_in_ready`` rises
     - The seventh ``host_clk`` edge after the core side answers

The sample count comes from the two flops of the reset synchronizer and 512 clearing cycles. A sample
reaches the clearing check one edge after it is offered, through the ``fe_`` input register, so edge
513 is the first one taken although the clearing ends at edge 514.

The ``host_in_ready`` count comes from the link handshake. A side raises its alive flag one edge after
it has seen the far side's echo low through two flops, and it echoes the far side's alive flag one
edge after seeing it through two flops. After a core reset the core raises both flags at edge 5. After a
host reset the host raises its alive flag at ``host_clk`` edge 5, and the core echoes it at its third
edge after that. The host then sees the core's flags through two flops, waits four cycles for the FIFO
pointers and registers ``host_in_ready``. At the nominal clocks ``host_in_ready`` rises at
``host_clk`` edge 12 or 13 after a host reset, depending on the phase of ``core_clk``.

The counts assume that the reset was held long enough for the other side to echo it, which means three
``host_clk`` edges between the fall of ``core_rst_n`` and ``core_clk`` edge 3, or three ``core_clk``
edges between the fall of ``host_rst_n`` and ``host_clk`` edge 3. Any host reset meets this at the
nominal clocks. A shorter reset delays the opening until the echo has been seen.

- A host word offered before ``host_in_ready`` rises waits and is not lost. It transfers at the
  ``host_clk`` edge after the one at which ``host_in_ready`` rises.
- ``host_out_valid`` rises only with the first word of a whole packet.
