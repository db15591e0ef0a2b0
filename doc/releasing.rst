================
Making a release
================

A release of Merope-RX is named by the commit from which its release run was made. Tags are not relied
on. The release record (``runs/releases.rst``) lists every release run with its recording runs, each
revision's verdict line from both, the wall time and the date.

A release takes two steps on the same flow files. The recording runs sign off both revisions with every
rule and record their figures and layouts. The release run then builds both revisions again from the
sources and must give the same layouts and, at the release bars, the same figures. A change to any flow
file needs new recording runs and a new release run. A release whose change leaves unchanged every file
that the stages, the views, the own checks and the sign-off configurations read (a change to
``doc/interface.rst`` alone, say) keeps the recording runs of the release before it: its
``runs/layouts_<release>.txt`` repeats their digests and names the runs that recorded them, and its
release run must again build those layouts and give those figures.


Recording runs
==============

The recording runs are ``make record``. It builds both revisions through the GDS (whatever is out of
date) and then, for each revision:

- runs the revision's sign-off configuration with ``--record`` and every rule, the kit's extra DRC
  rules among them,
- builds the revision's views and runs its own checks.

The runs write the recorded figures to ``runs/signoff.csv``. For each revision whose verdict is SIGNOFF
PASS they also write the digests of its GDS and DEF to the release's own file,
``runs/layouts_<release>.txt`` (``RELEASE`` in the Makefile, 1.2 now). Both files are committed,
and the release run is made from the commit that holds them.


Release run
===========

The release run is ``make signoff`` on a clean clone of the commit that holds the records, with an empty
build folder and nothing else running on the machine. It:

- builds both revisions from their sources,
- compares each revision's GDS and DEF with the release's ``runs/layouts_<release>.txt`` (``make layout-check`` and
  ``make final-layout-check``),
- runs each sign-off configuration at the command's release bars (``--release``), whose ``record``
  check holds the figures to ``runs/signoff.csv``,
- builds the views and runs the own checks.


Why two runs
============

``signoff run --release`` leaves the kit's extra DRC rules out for a block of over 10,000 cells, and it
refuses ``--record`` ("CI and releases compare figures with the record; write it in a run of your
own"). The extra rules therefore run in the recording runs, on layouts that the release run must then
show it has built again. The 2% that the ``record`` check allows cannot show this, and the layouts are
compared by digest instead.


Layout digests
==============

The GDS digest is the SHA-256 of the GDS with the dates of its BGNLIB and BGNSTR records set to zero,
because the writer stamps the time of writing there. Every other byte counts. The DEF digest is the
SHA-256 of the DEF as written. Both are computed by ``scripts/layout_digest.py``.
``make test-own-checks`` shows the comparison failing on a changed GDS and on a changed DEF
(``tests/cases/layout_*``).

The builds have repeated exactly so far:

- run d1 built the ECO, finish and GDS stages a second time from rec-1's routed databases, and both
  revisions' GDS and DEF were equal to the recorded digests,
- release-5, a whole build from the sources, gave equal digests too (``runs/closure.rst``, section
  "Release run release-5 (17b789e): release 1.0").


Order of the sign-off runs
==========================

The two revisions' sign-off runs run one after the other, in ``make record`` as in ``make signoff``.
In rec-1 the second run could start once 31 GB had been free for three minutes, and the final's
recording run started beside the base's last DRC decks. The two held 43.2 GB together with 4.0 GB of
the machine's 47 GB left, and the final's run alone peaked at 29.1 GB. The second run now starts when
the first ends.


Make targets
============

The flow stages are ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``,
``make eco``, ``make finish`` and ``make gds``, with their databases in ``build/flow/<stage>/``. The
same targets with a ``final-`` prefix build the final revision in ``build/final_rev/flow/<stage>/``.

``make signoff`` rebuilds both revisions from a clean checkout side by side
(``scripts/signoff_all.sh``), with one make call per stage. The revision that reaches its GDS first
starts its sign-off run at once and builds its views and runs its own checks after it. The other
builds its views and runs its own checks, then starts its sign-off run when the first has ended. The
sign-off run is ``signoff run`` on ``signoff/merope_rx.toml`` or ``signoff/merope_rx_final.toml``, with
``--release`` (``--record`` in ``make record``). The run writes these files:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``build/signoff/merope_rx.time``
     - wall time and commit
   * - ``build/signoff/stages.rst``
     - stage table (``scripts/stage_table.py``)
   * - ``build/signoff/memory.rst``
     - memory summary (``scripts/memory_summary.py``, from the sampler's ``build/signoff/memory.log``)
   * - ``build/signoff/<revision>.log``
     - logs (in ``build/record/`` for ``make record``)

Other targets and commands:

- ``make views`` and ``make final-views`` write a revision's hand-off views to its ``views/`` folder.
- ``make power-sources`` writes the ``[power]`` table of ``signoff/merope_rx.common.toml``.
- ``make pin-table`` writes ``doc/pins.rst``.
- ``make proof-mutant99`` proves the one surviving mutant equivalent at ``llr_rate`` and requires a
  counterexample from its control (``runs/mutants.rst``).
- ``python3 tests/make_cases.py`` regenerates the bench vectors from the model.
- ``python3 -m model.selftest`` and ``python3 -m model.cycles`` check the model and print the decoder
  cycles.
