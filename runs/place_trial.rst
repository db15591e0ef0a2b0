====================
Placement trial runs
====================

The first full placement (place-1) used the RTL of 827fecf and the first flow scripts. The floorplan
came out at 3071 x 2201 um (core 3050.88 x 2177.28 um), with standard cells and SRAMs at 50% of the
core after synthesis and 55.5% after scan replacement and repair.

Slack at the slow corner in ``func`` was -1.692 ns (TNS -218.9 ns). The worst path ran from the filter
lane's complex term into the 40-bit accumulator, 64 stages deep:

::

   u_equalizer.u_filter_lane.term_i[1]/Q -> u_equalizer.u_filter_lane.acc_i[19]/D   -1.692 ns, 64 stages
   ... 37 x rebuffer*/X (sg13g2_buf_1) in series, 0.11 to 0.13 ns each ...

Two causes stood out. Repair had strung up to 41 single-input buffers in series on side branches of
the carry chain and then given up, and the adders were ripple chains from Yosys's default carry map.

Fixes:

- place-2: the placement script removes chained ``rebuffer*`` cells after repair and resizes the
  paths again. Slack -0.975 ns, TNS -49.7 ns.
- place-3: synthesis maps carry chains to Kogge-Stone trees, and the equalizer RTL (e558e2c) splits
  each 40-bit accumulator into two halves with the carry added a cycle later, gives every 16x16
  multiplier three stages and registers its one-hot channel selects. Slack -0.302 ns, TNS -5.16 ns,
  within the target of -0.43 ns (5% of the period).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - place-1
     - -1.692
     - -218.9
     - filter accumulate, 64 stages
   * - place-2
     - -0.975
     - -49.7
     - filter accumulate
   * - place-3
     - -0.302
     - -5.16
     - ``head_entry`` to ``pass_number`` in the equalizer scheduler, 16 stages

Paths still negative in place-3: the pass queue head into the per-channel pass numbers (-0.302 ns),
the staging selects (-0.19 ns), the host FIFO read pointer into the sequencer's rejected counter
(-0.178 ns, 34 stages), and the deinterleaver write word into ``deint_bank1`` (-0.088 ns). The reset
net from ``u_reset_core`` (about 16,000 loads) met recovery by only 0.15 ns as a plain buffer tree.
Hold was not judged before the clock tree. The picture ``placed.png`` shows place-3.

Frozen design
-------------

place-4 placed the frozen RTL (54a799c) in the frozen outline with the same scripts. Slack fell to
-0.523 ns (TNS -81.1 ns): the pop of the equalizer's pass queue now also frees the staging slots,
and its select fans out through five levels of buffers to 16 x 64 flip-flops spread over the spine.

::

   u_equalizer.head_entry[15]/Q -> u_equalizer.u_scheduler.stage_second[10][18]/D   -0.523 ns, 22 stages
   fanout1990, fanout1984, fanout1983, fanout1980, fanout1979 (buf_8, buf_2, buf_2, buf_1, buf_2)

The signoff-1 run had shown the same family of nets 2 to 3 times heavier after routing than placement
estimated. place-5 repeats place-4 with timing-driven global placement, which keeps those fanout
cones together: slack +0.009 ns, TNS 0, for 5.8% more area from the repair inside placement and
about 8 minutes of placement on 5 threads. The flow now places timing-driven.

route-3 (the tree and routing scripts of d7e8baa on place-4) repairs at global route with a wire
length limit of 500 um and slew and capacitance margins of 20%. Setup after that repair was -0.208 ns
(5 endpoints) against -0.742 ns in route-2, and hold +0.007 ns. Its detailed routing had not ended
when these records were written.
