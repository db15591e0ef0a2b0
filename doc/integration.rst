=================
Integration notes
=================

Merope-RX is delivered as one flat hard block, ``merope_rx``, placed between the channelizer on its
west side and the host subsystem on its east side. Two revisions share the outline, the pins and the
macro placement: the base revision (``merope_rx``) and the final revision (``merope_rx_final``), which
adds the noise-variance estimator. The hand-off views of each are listed under Views.

The die is 3080.64 x 2205.00 um (6.793 mm2) and the core 3060.48 x 2184.84 um, frozen with the RTL. The
``[frozen]`` table of ``signoff/merope_rx_final.toml`` holds the final revision's outline and every
pin's name, layer and position to the base's routed database.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Neighbour
   * - West
     - ``fe_sample_*`` (37 inputs), ``fe_corr_*`` (37 outputs)
     - 74
     - Channelizer
   * - East
     - ``host_in_*``, ``host_out_*``
     - 68
     - Host subsystem
   * - South
     - ``core_clk``, ``core_rst_n``, ``host_clk``, ``host_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - Chip clock, reset and test
   * - North
     - none
     - 0
     -

The ``fe_`` pins lie within the height of the logic spine, in the middle of the west edge, and the
south pins in the gaps between the macro columns. Signal pins are on Metal2 (south) and Metal3 (west
and east), and the supply pins are the TopMetal1 straps. Every pin with its layer, edge and centre is
in ``pins.rst``, generated from the floorplan (``make pin-table``). Port functions are in
``interface.rst``.


Clocks
======

Insertion delay is the mean clock arrival, from the clock pin, at the registers that the port budgets
refer to, as sign-off reads it on the routed and extracted layout of the release run release-2
(clean clone of 9348bdf), one corner at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 20 20 20

   * - Revision
     - Clock
     - Period
     - Slow corner
     - Typical corner
     - Fast corner
   * - Base
     - ``core_clk``
     - 8.695 ns
     - 3.048 ns
     - 1.961 ns
     - 1.359 ns
   * - Base
     - ``host_clk``
     - 20 ns
     - 3.139 ns
     - 1.976 ns
     - 1.337 ns
   * - Final
     - ``core_clk``
     - 8.695 ns
     - 2.968 ns
     - 1.901 ns
     - 1.310 ns
   * - Final
     - ``host_clk``
     - 20 ns
     - 3.262 ns
     - 2.053 ns
     - 1.387 ns

Those port registers stand within 0.210 ns (``core_clk``, limit 0.5) and 0.136 ns (``host_clk``,
limit 0.6) of that mean at slow in the base (sign-off's port skew, release-2); in the final revision within 0.339 ns and 0.049 ns. Over all
registers, the own clock report reads the tree stage's database with placement-estimated wires: in
the base of release-2, ``core_clk`` registers at 3.255 to 3.786 ns at slow, and the SRAM clock pins
lead the registers at their pins by a mean of 0.693 to 0.912 ns at slow (the band is 0.6 to 1.0 ns);
in the final revision, ``core_clk`` registers at 3.207 to 3.813 ns and leads of 0.617 to 0.926 ns. The ``host_clk`` root is delayed until its registers arrive with those of ``core_clk`` at
slow (within 0.05 ns at the tree stage).

Port budgets as met in sign-off (release-2): the ``fe_corr_*`` outputs have +2.013 ns of setup slack
at slow and +0.128 ns of hold slack at fast in the base (+1.564 ns and +0.128 ns in the final revision), against their 5.65 ns external
delay; the inputs are timed within the block's setup and hold figures (worst setup +0.387 ns in the
base, an internal path).

The ``fe_`` ports have 5.65 ns of external delay in each direction, which leaves 2.785 ns inside the
block, counted from the mean arrival at the block's registers. The chip must therefore deliver the
channelizer's clock with the same insertion delay as the block's ``core_clk``, within the chip's own
skew budget, to keep that split valid. The host link assumes 9.0 ns of external delay each way on
``host_clk`` and leaves 10.4 ns inside the block. The host subsystem's clock is matched to the block's
``host_clk`` insertion delay in the same way, with a much wider margin.

In the ``shift`` mode both clock ports carry the 25 MHz tester clock.


Power
=====

The block's supply pins are its TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the
chip. The chip's TopMetal2 grid must cross the straps and drop vias onto them.

For the static IR-drop analysis we assume chip TopMetal2 straps at a 200 um pitch, at right angles to
the block's TopMetal1 straps, with a source at each crossing. The 3% per rail is split between the
chip grid above TopMetal2 and the block below it, because the two drops add. What we judge in the
block is its share, from the crossings down to the cells. The chip must keep its grid drop at the
crossings within the rest of the 3%. A coarser chip grid than 200 um raises the block's share, and the
analysis must then be repeated with the real pitch.

The block's own share on the base revision's layout of release-2 was 0.105% (1.26 mV) of the supply
on the workload, against the 3% per rail; on the final revision's layout of release-2, 0.123% (1.48 mV). The sources are the 850 crossings of the assumed TopMetal2
straps, generated from the floorplan's straps by ``make power-sources``.


Reset sequencing
================

``core_rst_n`` and ``host_rst_n`` are independent. Either can be asserted at any time without a clock,
and each is released through two flops of its own clock, so the clock must run for release to take
effect. They may be released in either order.

- After a core reset all channels return to their default settings, and the block needs 512 core
  cycles to clear its equalizer memories before it takes samples (the first sample taken is one at the
  513th ``core_clk`` edge after release). The host must send its settings again.
- A host reset alone loses only the packets on the link. The settings, the lock of each channel and
  the decoding in progress survive. Codewords finished during the host reset are discarded and show as
  a gap in the sequence numbers.
- ``host_in_ready`` and ``host_out_valid`` stay low until both domains are out of reset and each has
  seen the other's release.
- ``scan_mode`` and ``scan_en`` must be held low in functional operation.

The full behaviour at the ports is in ``interface.rst``.


Final revision
==============

The final revision adds a per-channel noise-variance estimator between the equalizer and the
demapper. It needs no new pins. Bit 17 of the first payload word of a channel-settings packet selects
the LLR scale source, 0 for the host-written scale and 1 for the estimated scale. The base revision
stores the bit and ignores it, so host software can be written for both revisions alike. Writing 0
keeps the host-written scale in both revisions.

The two revisions differ only in that unit and in the readback: a readback request with bit 0 of its
header set appends a noise word to the packet in the final revision (length 193 in the header), and
the base ignores the bit. Its synthesized netlist has 76,913 standard cells against 75,016 for the base
and fills 50.73% of the core with the SRAMs (own utilization check, release-2), against the limit of 54%. The estimator is fenced to the spine between the west and middle
columns, which the base leaves empty: all 1,523 of its fenced cells landed there, at x 922.56 to
1,135.68 um and y 574.56 to 1,398.60 um (placement of release-2, the same as release-1's).


Scan and test
=============

Eight scan chains of 2,070 flops each (16,560 flops in all, base, release-2; in the final revision 17,052 flops, 2,131 or 2,132 a chain, release-2) run from ``scan_in[7:0]`` to ``scan_out[7:0]``. One chain passes from ``host_clk`` to
``core_clk`` through a lockup latch. In ``shift`` both clock ports carry the tester clock at 25 MHz,
``scan_mode`` = 1 holds the SRAM enables off and takes the reset synchronizers out of the path, and
``scan_en`` = 1 shifts. The own scan shift simulation passes a pattern through every chain.

The SRAMs' BIST and test pins are tied off in their wrappers, and A_DLY and B_DLY are tied to 1 as
the datasheet asks.


Views
=====

The views of a revision are written from its filled, routed database by ``make views`` into
``build/flow/views/``, and by ``make final-views`` into ``build/final_rev/flow/views/``. Both
revisions use the same file names and the top cell ``merope_rx``. The Liberty models and the SPEF
are given at three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C,
with the SRAMs' -55 C view).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Content
     - Produced by
   * - ``merope_rx.gds``
     - Layout with the standard cells and the SRAMs
     - Copy of the flow's GDS (``flow/gds.py``)
   * - ``merope_rx.lef``
     - Abstract with the signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` on the TopMetal1
       straps, and Metal1 to TopMetal1 obstructed over the extent of the block's shapes, which
       leaves open only the empty die margin along the north edge
     - ``write_abstract_lef -bloat_occupied_layers``; antenna values of each signal pin added by
       ``scripts/lef_antenna.py``
   * - ``merope_rx.v``
     - Routed netlist without fill cells, antenna diodes and supply ports
     - ``write_verilog -remove_cells``
   * - ``merope_rx_physical.v``
     - Routed netlist with every cell and its supply connections, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``merope_rx_typ.spef``, ``merope_rx_slow.spef``, ``merope_rx_fast.spef``
     - Parasitics of the routed block
     - ``flow/extract.tcl``, one extraction with the nominal rules, the capacitance scaled by 1.12
       for slow and 0.88 for fast
   * - ``merope_rx_slow.lib``, ``merope_rx_typ.lib``, ``merope_rx_fast.lib``
     - Timing models of the ``func`` mode
     - ``write_timing_model`` with the corner's SPEF and ``merope_rx_func_model.sdc``
   * - ``merope_rx_func_model.sdc``
     - The ``func`` constraints that the models were written with
     - ``constraints/merope_rx_func.sdc`` without its ``set_driving_cell`` line
   * - ``merope_rx_func.sdc``, ``merope_rx_shift.sdc``
     - Constraints of each mode as applied to the routed block
     - ``write_sdc`` after the mode's SDC is read with the SPEF of all three corners
   * - ``manifest.txt``
     - Size in bytes and SHA-256 checksum of every other file
     - ``scripts/views_manifest.py``, run last

Each Liberty model is written in an OpenROAD session that loads only its own corner. With several
corners loaded, the fast model takes the slow corner's clock-to-output, which hides hold misses at
the chip level. The model SDC leaves out the driving cell, because ``write_timing_model`` adds the
clock port's driving cell to every arc. The clock-to-output then comes out late, and hold at the
chip looks better than it is. The models hold ``scan_en`` and ``scan_mode`` at 0, so the ``shift``
mode is not modelled.

The abstract gives each signal pin the antenna values that the kit's SRAM abstracts give theirs:
the gate area and the diffusion area on the pin's net inside the block, the block's metal on that
net per routing layer (``ANTENNAPARTIALMETALAREA``, wire rectangles summed without taking out the
overlaps at bends, so an upper bound; vias are not listed), and for an input the block's own
cumulative ratio up to the pin's layer (``ANTENNAMAXAREACAR``). ``write_abstract_lef`` writes none
of these, and without them the chip's antenna check would pass wires to the block's inputs against
no gate at all. The values come from the routed database; ``make views`` stops when a signal pin of
the abstract has no values or an input has neither gate nor diffusion area. On release-2's base
database (run lef-antenna-1) the 85 inputs carry 0.109 to 2.902 um2 of gate and only ``host_clk``
has a diode inside (2.015 um2 of diffusion); the 79 outputs carry their driver's diffusion. Most
inputs reach one input buffer of 0.11 to 0.18 um2 of gate, so a chip wire of a few hundred
micrometres to one of them breaks the ratio of 200: the chip's antenna repair places a diode beside
the pin, as it must for the SRAMs' pins.

The port budgets of the mode SDCs refer to the clock pin of the register nearest the mean clock
arrival. Those constraints can therefore be read only with the routed netlist, in flat timing, and
not with the Liberty models.
