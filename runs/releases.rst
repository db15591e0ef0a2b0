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
   * - 05d4352
     - release-6
     - 2026-12-24 (08:12:35 UTC to 10:59:57 UTC)
     - SIGNOFF PASS merope_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
       (``--release``); GDS and DEF equal to rec-4's digests
     - SIGNOFF PASS merope_rx_final: 31 passed; not applicable: rebuilt, levels, faults
       (``--release``; ``frozen`` against this run's base routed database); GDS and DEF equal to
       rec-5's digests
     - 10,042 s (2:47:22)
     - **release 1.1**, against the recording runs rec-4 (base) and rec-5 (final)
   * - 351a4af
     - release-7
     - 2026-12-24 (15:45:44 UTC to 19:15:22 UTC)
     - SIGNOFF PASS merope_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
       (``--release``); GDS and DEF equal to rec-4's digests
     - SIGNOFF PASS merope_rx_final: 31 passed; not applicable: rebuilt, levels, faults
       (``--release``; ``frozen`` against this run's base routed database); GDS and DEF equal to
       rec-5's digests
     - 12,578 s (3:29:37)
     - **release 1.2**, against the recording runs rec-4 (base) and rec-5 (final), kept from 1.1

Recording runs (``make record``, ``--record`` with every rule; they write ``runs/signoff.csv`` and
the release's ``runs/layouts_<release>.txt``, ``runs/layouts.txt`` until release 1.0, which the
release run of a later commit compares with):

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
   * - 4d1fe4d
     - rec-2
     - 2026-12-23
     - SIGNOFF FAIL merope_rx (not signed off): 28 passed; failed: clocks
     - no verdict: the final's chain was stopped in its ECO
     - not kept (the build was copied in from a scratch run)
     - none; the flow was changed after it
   * - d3715d1
     - rec-3
     - 2026-12-24
     - no verdict: stopped in DRC after grid, routing and LVS had failed on set-back cells left
       upside down (fixed in b453b42)
     - no verdict: its sign-off had not started
     - stopped
     - none; the ECO was changed after it
   * - b453b42
     - rec-4, then rec-5 (the final's sign-off, which rec-4 did not finish, run on rec-4's final
       layout in the same clone at 8a4b00b)
     - 2026-12-24
     - SIGNOFF PASS merope_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       (rec-4)
     - SIGNOFF PASS merope_rx_final: 30 passed; not applicable: rebuilt, levels, faults, record
       (rec-5)
     - rec-4 9,384 s to the base's last step; rec-5 4,967 s
     - release-6 of 05d4352, the commit that holds these records: both SIGNOFF PASS at
       ``--release``, layouts equal; and release-7 of 351a4af (release 1.2), whose change no stage
       or sign-off reads: both SIGNOFF PASS at ``--release``, layouts equal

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

Release 1.0
-----------

Release 1.0 is 17b789e. Its figures come from two runs on the same layouts:

- The recording runs rec-1 are ``make record`` on a clean clone of bb103b8, whose flow files 17b789e
  keeps unchanged, at 8 threads, both revisions, every rule, 13,744 s. They signed off both revisions
  with ``--record`` and every rule, the kit's extra DRC rules among them. Every own check passed, and
  both revisions' views were built in the same run. The run is described in ``runs/closure.rst``,
  section "Recording runs rec-1 (bb103b8)", with its stage table in ``runs/rec-1_stages.rst`` and its
  memory summary in ``runs/rec-1_memory.rst``.
- The release run release-5 is ``make signoff`` on a clean clone of 17b789e with an empty build
  folder, at 8 threads, nothing beside it. It signed off both revisions at ``--release`` with ``lock``
  and ``record`` passing, and it built both revisions' views and ran their own checks. It was the first
  whole build from the sources compared with recorded digests, and both revisions' GDS and DEF were
  equal to rec-1's. It took 9,015 s (2:30:15), within the 5 h target. The critical chain is the base
  to its GDS (1:50:15), the base's sign-off run (18:55) and then the final's (20:50). Peak memory was
  25.6 GB. The run is described in ``runs/closure.rst``, section "Release run release-5 (17b789e):
  release 1.0", with its stage table in ``runs/release-5_stages.rst`` and its memory summary in
  ``runs/release-5_memory.rst``.

``runs/signoff.csv`` holds the rows that rec-1's two sign-off runs wrote and no others, and
``runs/layouts_1.0.txt`` (``runs/layouts.txt`` at 17b789e) the digests of their layouts. The routed pictures ``runs/routed.png`` and
``runs/routed_final.png`` are byte for byte rec-1's, and release-5's pictures are equal to them.

The commits from bb103b8 to 17b789e change only the memory summary's wording, the order of the two
sign-off runs in ``scripts/signoff_all.sh``, records and the README, and no flow file. The base RTL
was frozen at 54a799c with the outline. It has changed twice since, both times as named in
``doc/plan.rst`` (f3588c2, the equalizer's error computation, and 2f27ffa, a readback fault).

bb103b8 fixed the final's open clock net of t1 at its cause. The ECO's antenna repair gave wires from
the global route's guides to nets whose wires the stage had removed, and the route kept them on clock
nets (debug run x1). The stage now removes those wires again after each repair. In rec-1 no route
stopped with DRT-1231 and no net was open.

Closed for release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Besides the release itself, its release time and the sign-off with every rule (above), these items
were closed for release 1.0 (records in ``runs/closure.rst``):

- The final's open clock net of t1 (s5so4 before it), fixed at its cause in bb103b8 as above.
- The file with an unreadable name that the ECO stage left in the checkout's root. Since bb103b8 the
  stage runs in its round's folder, and rec-1 left nothing in the clone's tree.
- ``make record`` and ``make signoff`` as the two steps of a release, with the layout digests that the
  release run compares ("Making a release", ``doc/releasing.rst``).
- Setup and hold at every corner in both modes, removal and recovery, every electrical limit, the
  clock-pin slew and the own clock report of both revisions (rec-1, release-5).
- The estimator fenced to the spine, and the final revision's global-route overflow, which a second
  pass with less derating removes (rec-1).
- The abstract's antenna values. ``make views`` gives each signal pin of the LEF its gate and
  diffusion area and its metal inside the block (1b79786, described in ``doc/integration.rst``).
- The first ``core_clk`` edge that takes a sample and the ``host_clk`` edge at which ``host_in_ready``
  rises after each reset. Both are stated in ``doc/interface.rst`` (section "First cycle after a
  reset") and checked by ``core_reset`` and ``host_reset`` at that edge and one before it.
  ``interference`` now ends with a frame-end overrun that fails on ``result_valid`` inverted at
  ``pass_done`` (89004d4).

Release 1.1
-----------

Release 1.1 adds spare clusters, decaps before detailed routing, an ECO that routes only the nets
that it changes (``doc/plan.rst``), and host out pins that hold an offered word until it is taken
(e032915, ``doc/interface.rst``, section "Host link"). Its candidate is b453b42. Both revisions of
that commit are signed off with every rule: the base in rec-4 (``make record`` of b453b42 in rec-3's
clone, from the ECO on) and the final in rec-5 (``make final-record-run`` and ``make
final-layout-record`` in the same clone at 8a4b00b, on the final layout that rec-4 built; only the
README and ``runs/`` changed after b453b42). The runs are described in ``runs/closure.rst``, section
"Host-link repair: recording runs rec-3 and rec-4" and its part on rec-5. Their digests are in
``runs/layouts_1.1.txt`` and their figures in ``runs/signoff.csv``; release 1.0's digests stay in
``runs/layouts_1.0.txt``. Earlier recording runs of the candidate did not sign off: rec-2 (4d1fe4d,
base only) failed ``clocks``, and rec-3 (d3715d1) failed grid, routing and LVS on cells that the ECO
set back upside down.

Release 1.1 is 05d4352, the commit that holds those records: its release run release-6 (``make
signoff`` on a clean clone of 05d4352 beside the repository's checkout, empty build folder under
``/var/cache``, 8 threads, both revisions) signed off both revisions at ``--release`` with ``lock``
and ``record`` passing (``record`` 17 of 17 in each revision, against the rows of rec-4 and rec-5),
and ``make layout-check`` and ``make final-layout-check`` found both revisions' GDS and DEF equal to
the digests in ``runs/layouts_1.1.txt``. It built both revisions' views and ran their own checks,
which passed. It took 10,042 s (2:47:22), within the 5 h target; a CI run (ci15, at nice 19) ran
beside it from 0:28 to 1:41 into the run, through the place, tree, route and ECO stages, so the
stage times of that part are not those of a machine with nothing else on it. Peak memory was 29.6 GB
(the final's sign-off run). The run is described in ``runs/closure.rst``, section "Release run
release-6 (05d4352): release 1.1", with its stage table in ``runs/release-6_stages.rst`` and its
memory summary in ``runs/release-6_memory.rst``. The kit's extra DRC rules ran in rec-4 and rec-5 (0
markers in both revisions); release-6, at the release bars, left them out, as ``signoff run
--release`` does for a block of over 10,000 cells.

The commits from b453b42 to 05d4352 change only the README and ``runs/``, and no flow file.

Closed for release 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Host out pins: an offered word holds until it is taken, and ``host_out_ready`` may wait for
  ``host_out_valid`` (e032915; ``doc/interface.rst``, section "Host link"). The project's testbench
  has a host whose ready follows valid by one cycle and checks in every run that an offered word holds;
  both fail on release 1.0's RTL (``runs/bench.rst``, bench-8).
- The recording step writes a layout's digests only when the run's report says SIGNOFF PASS
  (8311270), and CI runs the final revision's mutants again.
- Spare clusters, decaps placed before detailed routing, and an ECO that routes only the nets that it
  changes and sets a set-back cell back with its orientation (b453b42).
- ``signoff/pending`` is empty: the electrical row that release 1.1's candidates needed was narrowed
  and then removed, since rec-4's base met electrical 19 of 19.

Release 1.2
-----------

Release 1.2 changes the interface document only. ``doc/interface.rst`` now says, in section "Readback
packets", when a decoded codeword's packet starts to wait at the arbiter: from the end of its parity
check, which starts when the previous codeword packet has left the decoder and takes about one
iteration of its code, so two readback packets can come between two codeword packets. The row
"Readback request and codeword packet" of "Conflicting requests" says that the packets alternate
when both wait, where it said round robin with a free order. ``eco/final.patch`` carries the same text
(772d35d). The design and its behaviour are those of release 1.1.

No stage, view, own check or sign-off configuration reads ``doc/interface.rst`` (the sign-off's
specification is ``doc/plan.rst``), and the final revision's patched copy differs from release 1.1's
in that file only (``diff -r`` of the two copies). Release 1.2 therefore keeps release 1.1's recording
runs, rec-4 (base) and rec-5 (final), as "Making a release" (``doc/releasing.rst``) now allows for such a
change: ``runs/layouts_1.2.txt`` repeats their digests, written again by ``scripts/layout_digest.py``
from rec-4's GDS and DEF of both revisions, and ``runs/signoff.csv`` is unchanged. No new recording run
was made, so the kit's extra DRC rules did not run again on these layouts; their 0 markers are rec-4's
and rec-5's, on layouts whose digests release-7 found equal.

Release 1.2 is 351a4af: its release run release-7 (``make signoff`` on a clean clone of 351a4af beside
the repository's checkout, empty build folder under ``/var/cache``, 8 threads, both revisions, nothing
else running) signed off both revisions at ``--release`` with ``lock`` and ``record`` passing
(``record`` 17 of 17 in each revision), and ``make layout-check`` and ``make final-layout-check`` found
both revisions' GDS and DEF equal to the digests in ``runs/layouts_1.2.txt``. Every figure of both
revisions' sign-off reports equals release-6's but the RTL simulation's wall time. It built both
revisions' views and ran their own checks, which passed. It took 12,578 s (3:29:37), within the 5 h
target, 42 min more than release-6 with every step slower (not traced). Peak memory was 29.8 GB (the
final's sign-off run). The run is described in ``runs/closure.rst``, section "Release run release-7
(351a4af): release 1.2", with its stage table in ``runs/release-7_stages.rst`` and its memory summary in
``runs/release-7_memory.rst``.

The commits from 05d4352 to 351a4af change ``doc/interface.rst``, its hunks in ``eco/final.patch``,
``doc/releasing.rst``, ``RELEASE`` in the Makefile, the README and ``runs/``, and no flow file.

Closed for release 1.2
~~~~~~~~~~~~~~~~~~~~~~

- The interface document states when a codeword packet waits at the arbiter, in "Readback packets",
  and the row of "Conflicting requests" agrees with it (772d35d), in both revisions' text.
