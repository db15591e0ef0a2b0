Releases
========

A release is named by the commit from which its release run was made. A release run is ``make signoff``
on a clean clone of that commit with an empty build folder, at 8 threads, both revisions. Tags are not
relied on. Release 1.0 is the first commit whose release run signs off both revisions against recording runs
that also did: 17b789e, by its release run release-5 on the records of the recording runs rec-1.

.. list-table::
   :header-rows: 1

   * - commit
     - release run
     - date (UTC)
     - merope_rx
     - merope_rx_final
     - wall time
     - status
   * - ca4a3e2
     - release-0
     - 2026-12-20
     - stopped in placement after 25 minutes (the landing report read a variable that the scan
       stitching reuses)
     - stopped in placement
     - about 25 minutes
     - attempt
   * - fc474a7
     - release-1
     - 2026-12-20
     - SIGNOFF FAIL (not signed off): 26 passed; failed: antenna, slack, clocks
     - no verdict: the first global route overflowed
     - 12,800 s
     - attempt
   * - 9348bdf
     - release-2
     - 2026-12-20
     - SIGNOFF FAIL (not signed off): 26 passed; failed: slack, clocks; open: antenna
     - SIGNOFF FAIL (not signed off): 29 passed; failed: clocks
     - 19,313 s
     - release candidate, signed off neither revision
   * - c2adbc8
     - release-3
     - 2026-12-21
     - SIGNOFF FAIL (not signed off): 28 passed; failed: antenna
     - SIGNOFF FAIL (not signed off): 29 passed; failed: antenna
     - 20,821 s
     - attempt
   * - aa26614
     - release-4
     - 2026-12-21
     - SIGNOFF PASS: 29 passed
     - no verdict: the sign-off run had not ended when the machine stopped
     - over 26,547 s (the base's verdict came at 26,547 s)
     - attempt
   * - b0ed63e
     - t1
     - 2026-12-22
     - SIGNOFF PASS merope_rx: 30 passed (``--release``)
     - SIGNOFF FAIL (not signed off): 28 passed; failed: routing, lvs, parasitics
     - 9,478 s
     - attempt, without recording runs
   * - 17b789e
     - release-5
     - 2026-12-22 (23:08:38 UTC) to 2026-12-23
     - SIGNOFF PASS merope_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
       (``--release``); GDS and DEF equal to rec-1's digests
     - SIGNOFF PASS merope_rx_final: 31 passed; not applicable: rebuilt, levels, faults
       (``--release``; ``frozen`` against this run's base routed database); GDS and DEF equal to
       rec-1's digests
     - 9,015 s (2:30:15)
     - **release 1.0**, against the recording runs rec-1

Recording runs (``make record``, ``--record`` with every rule; they write ``runs/signoff.csv`` and
``runs/layouts.txt``, which the release run of a later commit compares with):

.. list-table::
   :header-rows: 1

   * - commit
     - recording runs
     - date (UTC)
     - merope_rx
     - merope_rx_final
     - wall time
     - release run on them
   * - bb103b8
     - rec-1
     - 2026-12-22
     - SIGNOFF PASS merope_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
     - SIGNOFF PASS merope_rx_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record
     - 13,744 s
     - release-5 of 17b789e, the commit that holds these records: both SIGNOFF PASS at
       ``--release``, layouts equal

``lock`` was not applicable in rec-1's clone, which lay outside the folder of the locked limits; it
passed for both configurations in run lock-1, and in release-5, whose clone lay beside the repository's
checkout, it passed in both revisions' sign-off runs (2 of 2 and 1 of 1). Release 1.0 is 17b789e: its release run
release-5 signed off both revisions at ``--release``, its ``record`` check held the figures to rec-1's
rows in ``runs/signoff.csv`` (17 of 17 items in each revision), and ``make layout-check`` and ``make
final-layout-check`` found both revisions' GDS and DEF equal to rec-1's digests in ``runs/layouts.txt``.
The kit's extra DRC rules ran on those layouts in rec-1 (0 markers in both revisions); release-5, at
the release bars, left them out, as ``signoff run --release`` does for a block of over 10,000 cells.

Each verdict line lists also the checks that had nothing to judge (frozen, rebuilt, levels, faults,
record for the base); the whole lines, the figures and the causes of each miss are in
``runs/closure.rst`` under the run's name.
