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

The picture is the routed base layout of the release run release-4 (clean clone of aa26614):
standard cells between the SRAM columns and in the horizontal spine; the spine between the west and
middle columns is empty in the base. The final revision's layout from the same run is in
`runs/routed_final.png`, with the estimator in that spine.

## Releases

A release is named by the commit from which its release run was made, in `runs/releases.rst`, with
each revision's verdict line, the wall time and the date; tags are not relied on. Release 1.0 will be
the commit of the first release run that signs off both revisions. No release run has done so yet, so
there is no release 1.0. 9348bdf is a release candidate: its release run, release-2, signed off
neither revision. The latest release run, release-4 (aa26614), signed off the base and ended before
the final revision's sign-off run did.

## Sign-off state

Latest run: t1, `make signoff` (release run, `--release`) on a clean clone of b0ed63e, on a new
machine of the same kind (`runs/closure.rst`, section "Release run t1"; `runs/t1_stages.rst`). It took
9,478 s. The base gave "SIGNOFF PASS merope_rx: 30 passed; not applicable: frozen, rebuilt, levels,
faults" at the release bars, without the kit's extra DRC rules and with no recording run before it.
The final gave "SIGNOFF FAIL merope_rx_final (not signed off): 28 passed; failed: routing, lvs,
parasitics", all three on one open clock net. Its cause was found (debug run x1): the ECO's antenna
repair of the routed input gives wires to nets whose wires the stage had removed, and the route keeps
them on clock nets. The fix is not in the flow yet. No recording run has been made, so there is no
release 1.0. The tables below still describe release-4 (aa26614).


The closing run is release-4: `make signoff` on a clean clone of aa26614 with an empty build folder
and 8 threads, both revisions (record in `runs/closure.rst`, section "Release run release-4";
`runs/signoff.csv` is the file that this run's `--record` wrote (the base's rows are release-4's; the final's rows are still release-3's, since the final's sign-off run had not ended); worst path in `runs/worst_path_release-4.txt`; the final revision's views in `runs/views_final_release-4.txt`; the base's are built after its own checks).
aa26614 differs from a1265e9 only in the README.

**The base revision is signed off (SIGNOFF PASS, release-4). The final revision is not.**

- Base: "SIGNOFF PASS merope_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record". Every check passes, DRC among them (0 markers), and every own check passes (run own-r4). Release-3's one antenna net is gone: the ECO stage of be8d097 and a1265e9 ended with 0 nets after 5 rounds, as in the scratch run eco-t3.
- Final: not signed off. In release-4, `make signoff` ran the final revision's sign-off after the
  base's, and the machine stopped before it ended. The final revision's layout of release-4 was built, and the same
  sign-off configuration was run on it beside the base's sign-off (run r4-final-so, no record): it
  was stopped after 821 s, when the two runs together held 43 of the machine's 47 GB, with 14 checks
  passed and none failed, antenna (0 nets) and slack (42 of 42) among them; its DRC, LVS, IR drop,
  equivalence, gate simulation and `frozen` did not run. Release-3 ran every check on the final
  revision and failed only its antenna check, on a net that the ECO stage of be8d097 no longer
  leaves.

`make signoff` did not end within the session, so release-4 has no wall time of the whole target;
the base's chain, from the start to its verdict, took 7 h 22 min (10:58 to 18:20 UTC, the verdict line; its sign-off run 9,659 s of it, DRC the last check). Release-3 took 20,821 s
(5 h 47 min) for both revisions. Release-4's stage and check times are in
`runs/release-4_stages.rst`.

## Targets and results

Figures come from the run named in the last column. release-4 ran aa26614 from a clean clone, and
the tables describe that commit. The commits after it change the bench, its cases and the reset
section of the interface (89004d4), the ECO stage (115f20f, and fc3377d, which brought back the
rerouting of every data wire, and the commit after 3d4a644, which moves the routed input's antenna
diodes after the timing repair behind a setting that is now off, so that the ECO's settings are
release-4's again, and runs the stage's route again after DRT-1231) and `make signoff`
(582b2fe, 2600904); they are judged only by the scratch runs and the CI run named in
`runs/closure.rst` (sections "Release time" and "Release time, continued") and below. The base RTL was frozen at `54a799c` with the outline; it changed twice since, both
named in `doc/plan.rst` (f3588c2, the equalizer's error computation; 2f27ffa, a readback fault).

Base revision (`merope_rx`), release-4 at aa26614:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV, routed and extracted | 8.695 ns, WNS >= 0 | +0.391 ns slow, +1.551 typical, +1.993 fast; shift +17.844, +18.437, +18.769 | release-4 |
| Hold at every corner, both modes | >= 0 | func +0.115 ns slow, +0.117 typical, +0.064 fast; shift +0.115, +0.090, +0.063 | release-4 |
| Removal and recovery | >= 0 | met in both modes at every corner | release-4 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.195, tree +0.115, global route +0.100, routed -0.062 ns before the ECO and +0.607 after it (own extraction) | release-4 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | release-4 bench |
| Sustained run length | < 50,000 cycles | 44,530 | release-4 bench |
| Cells | about 31,000 (estimate) | 75,016 standard cells and 15 SRAMs synthesized (16,560 flip-flops); the same synthesized netlist in release-4 (size 2 of 2) | release-4 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um; 50.15% synthesized (own utilization check, own-r4); 60% routed with tree, repair and scan cells (finish stage, release-4) | release-4 |
| Coverage | 90% lines and branches | pass, 3 of 3 items (release-3: 98.9% lines, 97.7% branches) | release-4 |
| Mutants | 26 of 30, 14 of 20 | pass, 2 of 2 items; one survivor in control logic (`result_valid` inverted), as in release-3 (30 of 30, 19 of 20) | release-4 |
| Routing | no overflow, marker, open or short | 0 overflow, 0 router markers, 0 opens and shorts | release-4 |
| Antenna | clean | 0 nets (5 ECO rounds) | release-4 |
| DRC (kit deck) | no marker | 0 markers (density not checked) | release-4 |
| LVS | clean | clean, 12 of 12 (SRAMs as black boxes) | release-4 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.105% (1.26 mV) on VDD, 0.10% (1.24 mV) on VSS, 2 of 2 items | release-4 |
| Power on the workload | reported | 1.35e-01 W total (pass, 4 of 4 items; release-3: 134.9 mW at typical) | release-4 |
| Electrical limits | Liberty and SDC | met, 19 of 19 items | release-4 |
| Clock-pin slew | 150 ps at typical | met (clocks 16 of 16) | release-4 |
| Equivalence, RTL, gate simulation, crossings | pass | pass | release-4 |
| Own checks | pass | scan shift through 8 chains of 2,070 flops (16,560), four-state run, utilization 50.15% (75,016 cells), clock report at slow and fast (SRAM leads with means of 0.693 to 0.912 ns at slow, `fe_` registers -0.114 to -0.049 ns from the mean), hold cells (0 of 2,021 on macro inputs): all pass, on release-4's databases (run own-r4, with its own output folder; the base's chain runs them again after its sign-off run); each fails on its bad case (CI) | own-r4 (release-4 databases) |

Final revision (`merope_rx_final`). Its release-4 layout was judged only by the partial sign-off
run r4-final-so (stopped, see "Sign-off state"); rows from release-3 are of c2adbc8's layout, whose
stages before the ECO are the same as release-4's and whose ECO had the earlier antenna step.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | r4-final-so |
| Cycles per iteration, sustained run | as the base | 517, 44,530 cycles | r4-final-so bench |
| Coverage | 90% lines and branches | 98.9% lines, 97.8% branches | release-3 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-3 |
| Synthesized size | <= 54% of the core | 76,913 cells, 50.73% of the core with the SRAMs (own utilization check) | release-3 |
| Estimator in the spine | between the west and middle columns | 1,523 of 1,523 fenced cells, x 922.56 to 1,135.68 um, y 574.56 to 1,398.60 um | release-3 (placement; the same placement in release-4) |
| Global route | no overflow | 17 congested edges on the first pass, 0 on the second with less derating | release-4 |
| Setup, routed and extracted | WNS >= 0 | +0.297 ns slow, +1.595 typical, +2.011 fast; shift +17.491, +18.196, +18.610 | r4-final-so |
| Hold at every corner, both modes | >= 0 | func +0.097 ns slow, +0.103 typical, +0.063 fast; shift +0.179, +0.137, +0.063 | r4-final-so |
| Antenna | clean | 0 nets (3 ECO rounds); sign-off's check passes | release-4; r4-final-so |
| Electrical limits, macros, grid, crossings, placement, structure | clean | pass (electrical 19 of 19, macros 15 of 15) | r4-final-so |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | not run on release-4; pass, 3 of 3, against release-3's base database | release-3 |
| Clock-pin slew, equivalence, RTL, gate simulation, power | pass | not run on release-4; pass in release-3 (135.3 mW) | release-3 |
| DRC, LVS, IR drop | as the base | not run on release-4; release-3: DRC 0 markers (density not checked), LVS clean, IR drop 0.124% (1.48 mV) | release-3 |
| Own checks | pass | not run on release-4; release-3: scan shift through 8 chains of 2,131 or 2,132 flops (17,052), four-state run, utilization 50.73%, clock report (SRAM leads 0.617 to 0.926 ns at slow), hold cells (1 of 1,630 on macro inputs): all pass | release-3 |

## State

Closed (records in `runs/closure.rst`):
- the base revision: SIGNOFF PASS in release-4, from a clean checkout, with `--record`; every own check passes (own-r4);
- setup and hold at every corner in both modes, removal and recovery, every electrical limit, the
  clock-pin slew and the own clock report of both revisions (release-2, release-3; the base again in
  release-4, the final's slack and electrical checks in r4-final-so);
- antenna: be8d097 keeps every diode within reach of a gate of its net and gives each violating gate
  its own, and a1265e9 allows 8 rounds; the base ends with 0 nets after 5 rounds and the final after
  3 (release-4), and sign-off's antenna check passes on both (release-4, r4-final-so);
- `make signoff` builds both revisions from a clean checkout side by side, records them, runs every
  own check with `-k` and builds both revisions' views;
- the estimator fenced to the spine, and the final revision's global-route overflow (a second pass
  with less derating);
- the abstract's antenna values: `make views` gives each signal pin of the LEF its gate and
  diffusion area and its metal inside the block (1b79786; `doc/integration.rst`).
- the first `core_clk` edge that takes a sample and the `host_clk` edge at which `host_in_ready`
  rises after each reset are stated in `doc/interface.rst` (section "First cycle after a reset")
  and checked by `core_reset` and `host_reset` at that edge and one before it; `interference` now
  ends with a frame-end overrun that fails on `result_valid` inverted at `pass_done` (89004d4).

Open:
- the final revision is not signed off: no whole sign-off run has judged its release-4 layout (see
  "Sign-off state").
- a release run that signs off both revisions, and with it release 1.0: blocked on this machine
  kind. By the measured parts a release run takes about 9 h to 10 h, and at best about 7 h 20 min
  had the faster ECO served both revisions (`runs/closure.rst`, section "Release time, continued"),
  so it cannot end inside a session; the 5 h target is not met. The limit is the sign-off run: 2 h
  41 min, of which the kit's extra DRC rules take over 2 h on one thread, and 26.4 GB at its peak,
  so two cannot run together in 47 GB. The command's release bars (`--release`), which leave the
  extra rules out for a block of this size, cannot write the record (run rel-t).
- the ECO with the routed input's antenna diodes after the timing repair (`eco_antenna_first`, now
  on since b0ed63e; the final's open clock net in t1 comes from it, see "Sign-off state"):
  the base's stage took 1:00:06 against 2:44:31 and passed every sign-off check that was run, DRC
  not run (s5e, s5so3); the final's route stopped with DRT-1231, and its rerun in the same session
  left a kept clock net open (s5f, s5so4). With the diodes before the repair (fc3377d, s5d), the
  final failed slack (-0.094 ns) and slew, since `repair_design` counts diodes as fanouts. The
  committed settings are release-4's (input diodes in the rounds after the route); the stage as
  now written has not run with them since release-4.
- the ECO stage leaves a file with an unreadable name in the checkout's root (a router congestion
  report written during an antenna round; seen in s5d, and again in t1 and x1 after `repair_antennas`
  was given the round's folder as its working folder); it is not ignored by git.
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
calls it. On a clean clone of 1add07c with an empty HOME it printed "ci: 6 passed, 0 failed" after
997 s (run ci8; the commits after it change records, the README and the memory sampler, which CI does
not run).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish`, `make gds` (databases in `build/flow/<stage>/`), and the same with a `final-` prefix
for the final revision (in `build/final_rev/flow/<stage>/`). `make signoff` rebuilds both revisions
from a clean checkout, the two side by side (`scripts/signoff_all.sh`), one make call a stage. The
revision that reaches its GDS first starts its sign-off run (`signoff run` with `--record` on its
configuration, `signoff/merope_rx.toml` or `signoff/merope_rx_final.toml`) at once and builds its
views and runs its own checks after it. The other builds its views and runs its own checks, then
starts its sign-off run when the first has ended or the machine has had 31 GB free for three
minutes, since one sign-off run peaked at 26.4 GB (run s5so). It writes its wall time and commit to
`build/signoff/merope_rx.time`, the stage table to `build/signoff/stages.rst`
(`scripts/stage_table.py`) and the memory summary to `build/signoff/memory.rst`
(`scripts/memory_summary.py`, from the sampler's `build/signoff/memory.log`); logs are in
`build/signoff/<revision>.log`. `make views` and `make final-views` write the hand-off views of a
revision to its `views/` folder. `make power-sources` writes the `[power]` table of
`signoff/merope_rx.common.toml`, and `make pin-table` writes `doc/pins.rst`. `make proof-mutant99`
proves the one surviving mutant equivalent at `llr_rate` and requires a counterexample from its
control (`runs/mutants.rst`).
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m
model.selftest` and `python3 -m model.cycles` check the model and print the decoder cycles.
