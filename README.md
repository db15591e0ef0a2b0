# Merope-RX

Merope-RX is the receive block of an HF modem chip. It takes sixteen time-multiplexed HF channels
from the channelizer, equalizes each with a probe-trained fractionally spaced decision-feedback
equalizer, demaps to 4-bit LLRs, deinterleaves through a page pool and decodes with a layered offset
min-sum QC-LDPC decoder (24 block columns, 48-bit circulants, rates 1/2, 2/3 and 3/4). Decoded
codewords and configuration packets use a 32-bit valid/ready host link. The block is one flat
design (`merope_rx`) in IHP SG13G2 with 15 SRAM macros, a 115 MHz core clock and a 50 MHz
asynchronous host clock.

Two revisions share the outline, the pins and the macro plan. The base revision (`merope_rx`) is the
one for fixed ground stations. The final revision (`merope_rx_final`) adds a per-channel
noise-variance estimator that can replace the host-written LLR scale. Its specification, model, RTL
and testbench changes are the patch `eco/final.patch`, which `make final-src` applies to a copy of the
base's sources in `build/final_rev/src`; the base's files stay as they are.

![Routed layout of the base](runs/routed.png)

The picture is the routed base layout of release 1.0 (17b789e), from its release run release-5
(`make signoff` on a clean clone): standard cells between the SRAM columns and in the horizontal
spine; the spine between the west and middle columns is empty in the base. The final revision's
layout from the same run is in `runs/routed_final.png`, with the estimator in that spine. Both
pictures are byte for byte those of the recording runs rec-1, whose layouts release-5 built again.

## Releases

A release is named by the commit from which its release run was made, in `runs/releases.rst`, with
its recording runs, each revision's verdict line from both, the wall time and the date; tags are not
relied on. Release 1.0 is the commit whose release run first signed off both revisions against
recording runs that also did: **release 1.0 is 17b789e**. Its recording runs are rec-1 (`make
record` of bb103b8, whose flow files 17b789e keeps unchanged), which signed off both revisions with
every rule; its release run is release-5 (`make signoff` on a clean clone of 17b789e, 9,015 s),
which signed off both revisions at `--release` and built layouts equal to rec-1's.

### How a release is made

1. The recording runs, `make record`: builds both revisions through the GDS (whatever is out of
   date), runs each revision's sign-off configuration with `--record` and every rule, the kit's
   extra DRC rules among them, builds its views and runs its own checks. They write
   `runs/signoff.csv` (the recorded figures) and, for each revision whose verdict is SIGNOFF PASS,
   the digests of its GDS and DEF in `runs/layouts.txt`. Both files are committed.
2. The release run, `make signoff` on a clean clone of the commit that holds those records, with an
   empty build folder and nothing beside it: builds both revisions from their sources, compares
   each revision's GDS and DEF with `runs/layouts.txt` (`make layout-check`), runs each sign-off
   configuration at the command's release bars (`--release`), whose `record` check holds the
   figures to `runs/signoff.csv`, builds the views and runs the own checks.

Why two runs: `signoff run --release` leaves the kit's extra DRC rules out for a block of over
10,000 cells, and it refuses `--record` ("CI and releases compare figures with the record; write it
in a run of your own"). The extra rules therefore run in the recording runs, on the layouts that the
release run must then show it has built again. The 2% of the `record` check does not show that, so
the layouts are compared by digest: SHA-256 of the GDS with the dates of its BGNLIB and BGNSTR
records set to zero (the writer stamps the time of writing there; every other byte counts), and of
the DEF as written (`scripts/layout_digest.py`). `make test-own-checks` shows the comparison failing
on a changed GDS and on a changed DEF (`tests/cases/layout_*`). The two revisions' sign-off runs are
one after the other: in rec-1 the final's recording run started beside the base's last DRC decks
(the rule then was 31 GB free for three minutes), the two held 43.2 GB with 4.0 GB of the machine's
47 left, and the final's run alone peaked at 29.1 GB, so the second now starts when the first
ends. A second build of the ECO, finish and GDS stages from rec-1's routed databases (run d1) gave
both revisions' GDS and DEF equal to the recorded digests, and release-5, a whole build from the
sources, did too (`runs/closure.rst`, section "Release run release-5").

## Sign-off state

Release 1.0 is commit 17b789e. Its figures come from two runs on the same layouts:

- the recording runs rec-1, `make record` on a clean clone of bb103b8 (the same flow files), 8
  threads, both revisions, every rule, 13,744 s (`runs/closure.rst`, section "Recording runs
  rec-1"; stage table `runs/rec-1_stages.rst`, memory `runs/rec-1_memory.rst`). Verdict lines:
  - base: "SIGNOFF PASS merope_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record"
  - final: "SIGNOFF PASS merope_rx_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record"
- the release run release-5, `make signoff` on a clean clone of 17b789e with an empty build folder,
  8 threads, nothing beside it, 9,015 s (2:30:15), within the 5 h target (`runs/closure.rst`,
  section "Release run release-5"; stage table `runs/release-5_stages.rst`, memory
  `runs/release-5_memory.rst`, peak 25.6 GB). Both revisions' GDS and DEF were equal to rec-1's
  digests. Verdict lines, at `--release`:
  - base: "SIGNOFF PASS merope_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults"
  - final: "SIGNOFF PASS merope_rx_final: 31 passed; not applicable: rebuilt, levels, faults"
    (`frozen` against the base's routed database of the same run)

In rec-1 `lock` had nothing to compare in the clone, which lay outside the folder of the locked
limits; it passed for both configurations in run lock-1 from the repository's own checkout, and in
both sign-off runs of release-5, whose clone lay beside that checkout. Each release sign-off run's
`record` check passed 17 of 17 items against rec-1's rows. `runs/signoff.csv` holds the rows that these two runs wrote
and no others, and `runs/layouts.txt` the digests of their layouts.

bb103b8 fixed the final's open clock net of t1 at its cause: the ECO's antenna repair gave wires
from the global route's guides to nets whose wires the stage had removed, and the route kept them on
clock nets (debug run x1). The stage now removes those wires again after each repair; in rec-1 no
route stopped with DRT-1231 and no net was open. It also runs in its round's folder, and no file was
written into the checkout.

## Targets and results

Both tables describe release 1.0 (17b789e). Their figures come from the recording runs rec-1
(`make record` on a clean clone of bb103b8, every rule) and the release run release-5 (`make
signoff` on a clean clone of 17b789e, `--release`), which built the same layouts (equal GDS and DEF
digests) and read the same slack at every corner. A row names rec-1 where the figure needs every
rule (DRC with the kit's extra rules) or was read from that run's reports; rec-1, release-5 where
both runs gave it. The commits after bb103b8 change only the memory summary's wording, the order of
the two sign-off runs in `scripts/signoff_all.sh`, records and this README; no flow file. The base RTL was frozen at `54a799c` with the
outline; it changed twice since, both named in `doc/plan.rst` (f3588c2, the equalizer's error
computation; 2f27ffa, a readback fault).

Base revision (`merope_rx`), release 1.0 (17b789e), runs rec-1 and release-5:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV, routed and extracted | 8.695 ns, WNS >= 0 | +0.279 ns slow, +1.543 typical, +1.989 fast; shift +17.864, +18.463, +18.786 | rec-1, release-5 |
| Hold at every corner, both modes | >= 0 | func +0.095 ns slow, +0.083 typical, +0.047 fast; shift +0.095, +0.083, +0.047 | rec-1, release-5 |
| Removal and recovery | >= 0 | met in both modes at every corner (slack 42 of 42) | rec-1, release-5 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.195, tree +0.115, global route +0.100, routed -0.062 ns before the ECO and +0.452 after it (own extraction) | rec-1 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | rec-1, release-5 bench |
| Sustained run length | < 50,000 cycles | 44,530 | rec-1, release-5 bench |
| Cells | about 31,000 (estimate) | 75,031 standard cells and 15 SRAMs synthesized (Yosys; sign-off's record counts 75,016), 16,560 flip-flops | rec-1, release-5 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um; 50.15% synthesized (own utilization check); 60% routed with tree, repair and scan cells (finish stage) | rec-1, release-5 |
| Coverage | 90% lines and branches | pass, 3 of 3 items | rec-1, release-5 |
| Mutants | 26 of 30, 14 of 20 | pass, 2 of 2 items; one survivor in control logic (mutant 99, `result_valid` inverted) | rec-1, release-5 |
| Routing | no overflow, marker, open or short | pass, 6 of 6 items; the ECO's route ended with 0 markers | rec-1, release-5 |
| Antenna | clean | 0 nets (2 ECO rounds); sign-off's check 1 of 1 | rec-1, release-5 |
| DRC (kit deck with its extra rules) | no marker | 0 markers with the extra rules, 3 of 3 items (rec-1); 3 of 3 without them at `--release` (release-5); density not checked; the SRAMs are black boxes | rec-1, release-5 |
| LVS | clean | clean, 12 of 12 (SRAMs as black boxes) | rec-1, release-5 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.10% (1.26 mV) on VDD, 0.10% (1.24 mV) on VSS, 2 of 2 items | rec-1, release-5 |
| Power on the workload | reported | 134.9 mW (pass, 4 of 4 items) | rec-1, release-5 |
| Electrical limits | Liberty and SDC | met, 19 of 19 items | rec-1, release-5 |
| Clock-pin slew | 150 ps at typical | met (clocks 16 of 16) | rec-1, release-5 |
| Equivalence, RTL, gate simulation, crossings | pass | pass (6, 6, 24 and 7 items) | rec-1, release-5 |
| Own checks | pass | scan shift through 8 chains (16,560 flops), four-state run, utilization 50.15%, clock report at slow and fast (SRAM leads with means of 0.693 to 0.912 ns at slow, `fe_` registers -0.114 to -0.049 ns from the mean), hold cells (0 of 2,021 on macro inputs): all pass; each fails on its bad case | rec-1, release-5 |
| Views | abstract, netlists, Liberty and SPEF at three corners, SDC | 13 files, `runs/views_release-5.txt` (manifest with SHA-256; rec-1's in `runs/views_rec-1.txt`, the same files but for the GDS's dates and the SPEF's `*DATE` line) | rec-1, release-5 |

Final revision (`merope_rx_final`), release 1.0 (17b789e), runs rec-1 and release-5:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | rec-1, release-5 |
| Cycles per iteration, sustained run | as the base | 517, 44,530 cycles | rec-1, release-5 bench |
| Coverage | 90% lines and branches | pass, 3 of 3 items | rec-1, release-5 |
| Mutants | 26 of 30, 14 of 20 | pass, 2 of 2 items; the same survivor (mutant 99) | rec-1, release-5 |
| Synthesized size | <= 54% of the core | 76,928 cells (Yosys; sign-off's record counts 76,913), 50.73% of the core with the SRAMs (own utilization check) | rec-1, release-5 |
| Estimator in the spine | between the west and middle columns | 1,523 of 1,523 fenced cells, x 922.56 to 1,135.68 um, y 574.56 to 1,398.60 um | rec-1 (placement) |
| Global route | no overflow | 17 congested edges on the first pass, 0 on the second with less derating | rec-1 |
| Setup at each stage, slow | >= 0 before detailed routing | placement +0.220, tree +0.188, global route +0.066, routed -0.309 ns before the ECO and +0.490 after it (own extraction) | rec-1 |
| Setup, routed and extracted | WNS >= 0 | +0.263 ns slow, +1.599 typical, +2.011 fast; shift +17.448, +18.173, +18.598 | rec-1, release-5 |
| Hold at every corner, both modes | >= 0 | func +0.102 ns slow, +0.102 typical, +0.070 fast; shift +0.193, +0.146, +0.070 | rec-1, release-5 |
| Routing | no overflow, marker, open or short | pass, 6 of 6 items; the ECO's route ended with 0 markers, no DRT-1231 | rec-1, release-5 |
| Antenna | clean | 0 nets (1 ECO round); sign-off's check 1 of 1 | rec-1, release-5 |
| Electrical limits, macros, grid, crossings, placement, structure | clean | pass (electrical 19 of 19, macros 15 of 15, grid 7 of 7, crossings 7 of 7) | rec-1, release-5 |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | pass, 3 of 3, in each run against the base's routed database of that run | rec-1, release-5 |
| Clock-pin slew, equivalence, RTL, gate simulation | pass | pass (clocks 16 of 16, equiv 6, rtl 6, gatesim 24 items) | rec-1, release-5 |
| Power on the workload | reported | 135.3 mW (pass, 4 of 4 items) | rec-1, release-5 |
| DRC (kit deck with its extra rules) | no marker | 0 markers with the extra rules, 3 of 3 items (rec-1); 3 of 3 without them at `--release` (release-5); density not checked; the SRAMs are black boxes | rec-1, release-5 |
| LVS | clean | clean, 12 of 12 (SRAMs as black boxes) | rec-1, release-5 |
| Static IR drop | 3% per rail | 0.11% (1.35 mV) on VDD, 0.12% (1.47 mV) on VSS | rec-1, release-5 |
| Own checks | pass | scan shift through 8 chains (17,052 flops), four-state run, utilization 50.73%, clock report at slow and fast (SRAM leads with means of 0.617 to 0.926 ns at slow, `fe_` registers -0.136 to -0.076 ns from the mean), hold cells (1 of 1,630 on macro inputs): all pass | rec-1, release-5 |
| Views | as the base | 13 files, `runs/views_final_release-5.txt` (rec-1's in `runs/views_final_rec-1.txt`) | rec-1, release-5 |

## State

Closed (records in `runs/closure.rst`):
- release 1.0 (17b789e): the release run release-5, `make signoff` on a clean clone of the commit
  that holds rec-1's records with an empty build folder and nothing beside it, signed off both
  revisions at `--release` ("SIGNOFF PASS merope_rx: 30 passed", "SIGNOFF PASS merope_rx_final: 31
  passed"), with `lock` and `record` passing; it built both revisions' GDS and DEF equal to rec-1's
  digests (the first whole build from the sources so compared), and both revisions' views and own
  checks;
- release time: release-5 took 9,015 s (2:30:15), within the 5 h target; its critical chain is the
  base to its GDS (1:50:15), the base's sign-off run (18:55) and then the final's (20:50);
  peak memory 25.6 GB (`runs/release-5_memory.rst`);
- both revisions signed off with every rule, the kit's extra DRC rules among them: SIGNOFF PASS in
  the recording runs rec-1 (bb103b8), from a clean clone, with `--record`; every own check passes
  and both revisions' views were built in the same run;
- the final's open clock net of t1 (s5so4 before it): the ECO removes the wires that an antenna
  repair gives to nets that had none (bb103b8); no route of rec-1 stopped with DRT-1231;
- the file with an unreadable name that the ECO stage left in the checkout's root: the stage now
  runs in its round's folder, and rec-1 left nothing in the clone's tree;
- `make record` and `make signoff` as the two steps of a release, with the layout digests that the
  release run compares (see "How a release is made");
- setup and hold at every corner in both modes, removal and recovery, every electrical limit, the
  clock-pin slew and the own clock report of both revisions (rec-1, release-5);
- the estimator fenced to the spine, and the final revision's global-route overflow (a second pass
  with less derating);
- the abstract's antenna values: `make views` gives each signal pin of the LEF its gate and
  diffusion area and its metal inside the block (1b79786; `doc/integration.rst`).
- the first `core_clk` edge that takes a sample and the `host_clk` edge at which `host_in_ready`
  rises after each reset are stated in `doc/interface.rst` (section "First cycle after a reset")
  and checked by `core_reset` and `host_reset` at that edge and one before it; `interference` now
  ends with a frame-end overrun that fails on `result_valid` inverted at `pass_done` (89004d4).

Open:
- a release's two steps together take over 6 h: the recording runs took 3 h 49 min (rec-1), 1 h
  07 min and 1 h 11 min of it in the two sign-off runs (the kit's extra DRC deck `extra0` took
  3,378 s of the base's), and the release run 2 h 30 min. Any change to a flow file needs both
  again.
- each revision's data wires are still detailed-routed twice (route stage, then the ECO with
  `eco_reroute_all 1`), and antenna rounds after the ECO's route cost about 10 min each (two in the
  base in rec-1 and release-5, where the route left 34 antenna nets). Scratch run w1 kept the route
  stage's wires on release-5's base: the ECO took 1,254 s against 2,450 s, and sign-off's timing
  read +0.223 ns of setup (-0.057) and +0.031 ns of hold at fast (-0.016), both met; the loss sits
  on one path of weak drivers on long nets (a `mux2_1` driving 254 fF into `deint_bank2`), and the
  own extraction read -0.012 ns of hold at fast on seven scan inputs of `g_capture[2]`
  (`runs/closure.rst`, section "Scratch run w1"). Not taken: it needs the repair to reach that path
  and new recording and release runs. The tree stage's time is in its SRAM lead and host clock
  delay loops (5:07 and 4:04 of the base's in release-5), not yet cut.
- sign-off's mutant run still counts one survivor, mutant 99 (`result_valid` inverted in the logic
  of `sym_rate`), because its own proof gives up. `make proof-mutant99` proves it equivalent at
  `llr_rate` and shows a counterexample for its control (`runs/mutants.rst`).

`signoff/pending` is empty.

The block is flat, so there is no hierarchy for flat timing to join: the sign-off timing of the block
is its flat timing.


## Tools

The project needs the installed sign-off command `signoff` (the only judge: only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, GNU patch,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

It runs `signoff lock`; `signoff run signoff/merope_rx.toml --only lock,design,bench,coverage,mutants`;
the flow through placement with its checks (`make ci-flow`: unconstrained endpoints, constraints that
match nothing, macro placement, supply connections, `signoff run --early` on the placed database, and
`scripts/check_floorplan.py`, which is also run on a bad case that it must reject); the final
revision's `lock,design,bench,coverage,mutants` on its patched copy and `signoff run --early` on its
synthesized netlist; and the own checks on their bad cases. `.ci/run` installs what is missing and
calls it. On a clean clone of 1e89f0d with an empty HOME it printed "ci: 6 passed, 0 failed" after
1,038 s (run ci12; the commits after it change only this README and records).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish`, `make gds` (databases in `build/flow/<stage>/`), and the same with a `final-` prefix
for the final revision (in `build/final_rev/flow/<stage>/`). `make signoff` rebuilds both revisions
from a clean checkout, the two side by side (`scripts/signoff_all.sh`), one make call a stage. The
revision that reaches its GDS first starts its sign-off run (`signoff run` with `--release` on its
configuration, `signoff/merope_rx.toml` or `signoff/merope_rx_final.toml`; `--record` in `make
record`) at once and builds its views and runs its own checks after it. The other builds its views
and runs its own checks, then starts its sign-off run when the first has ended. It writes its wall
time and commit to `build/signoff/merope_rx.time`, the stage table to `build/signoff/stages.rst`
(`scripts/stage_table.py`) and the memory summary to `build/signoff/memory.rst`
(`scripts/memory_summary.py`, from the sampler's `build/signoff/memory.log`); logs are in
`build/signoff/<revision>.log` (`build/record/` for `make record`). `make views` and `make final-views` write the hand-off views of a
revision to its `views/` folder. `make power-sources` writes the `[power]` table of
`signoff/merope_rx.common.toml`, and `make pin-table` writes `doc/pins.rst`. `make proof-mutant99`
proves the one surviving mutant equivalent at `llr_rate` and requires a counterexample from its
control (`runs/mutants.rst`).
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m
model.selftest` and `python3 -m model.cycles` check the model and print the decoder cycles.
