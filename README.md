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

The picture is the routed base layout of the release run release-1 (clean clone of fc474a7):
standard cells between the SRAM columns and in the horizontal spine; the spine between the west and
middle columns is empty in the base. The final revision's layout (run final-k) is in
`runs/routed_final.png`, with the estimator in that spine.

## Release

The release run release-1 is `make signoff` on a clean clone of fc474a7 with an empty build folder,
then `make views` (record in `runs/closure.rst`, section "Release run release-1"). It took 12,800 s
for both revisions side by side. It did not produce a release:

- the base went through every stage and its sign-off run; it is **not signed off** (verdict below);
- the final revision's first global route overflowed (29 edges), so release-1 has no layout of it,
  and `make final-views` could not run;
- the own checks of the base stopped at the clock report (one SRAM lead under its band), so the
  hold-cell report and the own checks' bad cases did not run in release-1 (they ran in CI).

Release 1.0 is therefore **not tagged**. The fixes found by release-1 are committed after it
(a61fe8c: a global route with overflow is run again with less derating; 4950955: clock-pin buffers
only for sinks near each other). The final revision went on from release-1's tree database with
a61fe8c's route stage (run final-k, not a clean checkout).

## Targets and results

Figures come from the runs named in the last column: release-1 ran fc474a7, and final-k ran
fc474a7's placement and tree with a61fe8c's later stages. The README describes the commit that
last changed it and its ancestors; two flow changes in them postdate every run named here and have
not run: the clock-pin repair's clustering (4950955) and the order of the two sign-off runs in
`scripts/signoff_all.sh` (5dfb62d). The base RTL was frozen at `54a799c` with the
outline; it changed twice since, both named in `doc/plan.rst` (f3588c2, the equalizer's error
computation; 2f27ffa, a readback fault).

Base revision (`merope_rx`), release-1 at fc474a7. Verdict: "SIGNOFF FAIL merope_rx (not signed off):
26 passed; failed: antenna, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV, routed and extracted | 8.695 ns, WNS >= 0 | +0.341 ns slow, +1.566 typical, +2.002 fast; shift +17.48 or more | release-1 |
| Hold at every corner, both modes | >= 0 | -0.211 ns slow (57 endpoints), -0.088 typical, -0.031 fast, the same in `shift`; the reported worst paths are scan inputs behind one ECO clock buffer | release-1 |
| Removal and recovery | >= 0 | met in both modes at every corner | release-1 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.195, tree +0.115, global route +0.147, routed +0.001 ns (own extraction) | release-1 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | release-1 bench |
| Sustained run length | < 50,000 cycles | 44,530 | release-1 bench |
| Cells | about 31,000 (estimate) | 75,016 standard cells and 15 SRAMs synthesized (16,560 flip-flops) | release-1 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um; 50.15% synthesized (own utilization check) | release-1 |
| Coverage | 90% lines and branches | 98.9% lines, 97.7% branches | release-1 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-1 |
| Routing | no overflow, marker, open or short | 0 overflow, 0 router markers, 0 opens and shorts | release-1 |
| Antenna | clean | 1 net, ratio 202.89 against 200 | release-1 |
| DRC (kit deck) | no marker | 0 markers (density not checked) | release-1 |
| LVS | clean | clean (SRAMs as black boxes) | release-1 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.105% (1.26 mV) | release-1 |
| Power on the workload | reported | 134.9 mW at typical (clock network 61.7 mW) | release-1 |
| Electrical limits | Liberty and SDC | met (19 of 19 items; signoff-3 had 73 slew pins) | release-1 |
| Clock-pin slew | 150 ps at typical | 7 pins over, worst 261.69 ps | release-1 |
| Equivalence, RTL, gate simulation, crossings | pass | pass | release-1 |

Final revision (`merope_rx_final`):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | release-1 |
| Coverage | 90% lines and branches | 98.9% lines, 97.8% branches | release-1 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-1 |
| Cycles per iteration, sustained run | as the base | 517, 44,530 cycles | release-1 |
| Synthesized size | <= 54% of the core | 76,913 cells, 50.64% at the floorplan | release-1 |
| Estimator in the spine | between the west and middle columns | 1,523 of 1,523 fenced cells, x 922.56 to 1,135.68 um | release-1 (placement) |
| Global route | no overflow | 29 overflowed edges on the first pass (release-1); 0 on the second (final-k) | release-1, final-k |
| Setup, routed and extracted | WNS >= 0 | +0.401 ns slow, +1.611 typical, +2.017 fast; shift +17.43 or more | final-k |
| Hold at every corner, both modes | >= 0 | +0.172 ns slow, +0.131 typical, +0.073 fast; shift +0.224, +0.139, +0.073 | final-k |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | pass, 3 of 3, against release-1's base database | final-k |
| Antenna, electrical limits, routing, macros, grid | clean | pass | final-k |
| Clock-pin slew | 150 ps at typical | 5 pins over, worst 173.19 ps (deinterleaver queue registers) | final-k |
| Equivalence, gate simulation, crossings, power | pass | pass | final-k |
| DRC, LVS, IR drop, RTL | as the base | LVS clean, IR drop 0.123% (1.47 mV), RTL pass; DRC not run | final-k, final-k-only |
| Own checks | pass | scan shift through 8 chains (17,052 flops), four-state run, utilization 50.73%, hold cells (2 on macro inputs) pass; clock report fails on `writeback_lo`'s SRAM lead (0.558 ns mean at slow against its band of 0.6 to 1.0 ns) | final-k |

Run final-k is not a clean checkout: it took release-1's placement and tree of the final revision,
ran a61fe8c's route stage, the ECO, fill and GDS, and `signoff run signoff/merope_rx_final.toml`.
That sign-off run was killed by the kernel's out-of-memory killer after 963 s (13 GB, while the
release run's sign-off and views ran beside it), after 25 of its checks had printed their result and
before DRC, LVS, IR drop and the RTL comparison; it wrote no verdict and no record.
LVS, IR drop and the RTL comparison then ran alone on the same layout (`signoff run --only
lvs,ir,rtl`, run final-k-only, 1,047 s, "SIGNOFF PARTIAL merope_rx_final (not signed off): 3
passed; not run: ..."). DRC has not been run on the final revision's layout.

## State

Closed in this pass (records in `runs/closure.rst`):
- setup at every corner and mode, removal and recovery, and every electrical limit (the unbuffered
  `scan_mode` net, SRAM `A_BM` pins), measured by sign-off in release-1;
- `make signoff` builds both revisions from a clean checkout side by side and records them;
- the estimator fenced to the spine (the spine's blockage kept every cell out after legalization);
- the final revision's global-route overflow (a second pass with less derating, a61fe8c).

Open (each with its figure in `signoff/pending`):
- base: hold on 57 scan inputs and 7 clock pins over 150 ps, both traced to ECO clock-pin buffers
  placed at the centroid of distant sinks; the clustering of 4950955 answers that cause but has not
  run through a routed flow;
- base: one antenna net at 202.89 against 200, beside the spine's blockage;
- base: the own clock report's SRAM lead band (`writeback_hi` 0.589 ns against 0.6 ns at slow);
- final revision: 5 clock pins over 150 ps at typical (the same ECO clock buffers), the own clock
  report's SRAM lead band (`writeback_lo` 0.558 ns), no DRC run on its layout, and no whole
  sign-off run with a verdict (final-k's was killed);
- release 1.0: `make signoff` and the views of both revisions from one clean checkout of a commit
  with these fixes, then the tag `v1.0`;
- one surviving mutant of the default draw (`eq_scheduler.v` `result_valid` inverted), which changes
  nothing at the ports (`runs/mutants.rst`).

The block is flat, so there is no hierarchy for flat timing to join: the sign-off timing of the block
is its flat timing.

Neither revision is signed off.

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
calls it. On a clean clone of 4ac3ec5 with an empty HOME it printed "ci: 6 passed, 0 failed" after
1,311 s (21 min 51 s) on an otherwise idle machine; on a1dacfb, beside the release run, 1,737 s.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish`, `make gds` (databases in `build/flow/<stage>/`), and the same with a `final-` prefix
for the final revision (in `build/final_rev/flow/<stage>/`). `make signoff` rebuilds both revisions
from a clean checkout, the two side by side (`scripts/signoff_all.sh`), runs `signoff run` with
`--record` on `signoff/merope_rx.toml` and `signoff/merope_rx_final.toml` and the own checks on
each, and writes its wall time and commit to `build/signoff/merope_rx.time` (logs in
`build/signoff/<revision>.log`). The final revision's sign-off run waits for the base's, since two
side by side with the rest of a release run went over the machine's 47 GB (run final-k). `make views` and `make final-views` write the hand-off views of a
revision to its `views/` folder. `make power-sources` writes the `[power]` table of
`signoff/merope_rx.common.toml`, and `make pin-table` writes `doc/pins.rst`.
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m
model.selftest` and `python3 -m model.cycles` check the model and print the decoder cycles.
