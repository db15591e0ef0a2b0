=====================================
Synthesis at six and eight node units
=====================================

We synthesized the full RTL with the flow's Yosys script (flat, ABC for delay against the slow
Liberty, Kogge-Stone adders) at both node-unit counts that the posterior banks support.

.. list-table::
   :header-rows: 1

   * - NODE_UNITS
     - Cells
     - Flip-flops
     - Area (mm2, with 1.932 mm2 of SRAM)
     - Cycles per rate-1/2 iteration
   * - 8
     - 73,764
     - 16,297
     - 3.324
     - 516
   * - 6
     - 71,277
     - 15,935
     - 3.289
     - 688

Both counts are far above the plan's estimate of about 31,000. The flip-flops set the size: per-channel
state that the specification requires (staging, correlator sign registers, estimator sums, frame and
lock state, pending and active settings of sixteen channels), the decode queue of 21 codewords, and
the pipeline registers of the two complex MAC lanes. The decoder itself is 12,600 cells at eight node
units and 10,700 at six, so the choice moves the total by only 3%.

We keep NODE_UNITS = 8. Six would be nearer the estimate by 2,500 cells, but its 688 cycles per
iteration miss the specification's limit of 600 on the densest code. Nothing was padded or cut.

The locked cell limit of 62,000 is twice the specification's estimate, and the synthesized count
(73,764) lies within its 1.5 times margin (93,000). The limit is listed as pending because it does
not state the specification's figure.
