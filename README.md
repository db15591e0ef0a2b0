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

The picture is the routed base layout of the release run release-3 (clean clone of c2adbc8):
standard cells between the SRAM columns and in the horizontal spine; the spine between the west and
middle columns is empty in the base. The final revision's layout from the same run is in
`runs/routed_final.png`, with the estimator in that spine.

## Release 1.0

Release 1.0 is the commit 9348bdf, tagged `v1.0`. Its release run, release-2, is `make signoff` on a
clean clone of 9348bdf with an empty build folder: both revisions rebuilt side by side from their
sources, each revision's sign-off configuration run with `--record`, the own checks on each, and the
hand-off views of each (`make views`, `make final-views`, called by `make signoff`); 19,313 s
(5 h 22 min) of wall time, status 1. Record in `runs/closure.rst`, section "Release run release-2";
views in `runs/views_release-2.txt` and `runs/views_final_release-2.txt`.
**Neither revision of release 1.0 is signed off**: the base had one antenna net (227.51 against 200,
listed as open) and failed on pending rows under which nothing failed any more; the final failed
only on such a row.

## Sign-off state

The closing run is release-3: `make signoff` on a clean clone of c2adbc8 with an empty build folder,
both revisions, 74159db's antenna step and an empty `signoff/pending` (record in `runs/closure.rst`,
section "Release run release-3"; `runs/signoff.csv` is the file that this run's `--record` wrote;
views in `runs/views_release-3.txt` and `runs/views_final_release-3.txt`). It took
20,821 s (5 h 47 min) of wall time, status 1.

**Neither revision is signed off.**

- Base: "SIGNOFF FAIL merope_rx (not signed off): 28 passed; failed: antenna; not applicable: frozen,
  rebuilt, levels, faults, record". One net breaks the antenna rule (net29662 at
  `sram_pin_buffer_10840473/A`, 205.34 against 200 on Metal3); every other check and every own
  check passes.
- Final: "SIGNOFF FAIL merope_rx_final (not signed off): 29 passed; failed: antenna; not applicable:
  rebuilt, levels, faults, record". One net breaks the antenna rule (`sram_clock_west_net` at
  `sram_clock_delay_1/A`, 592.93 against 200 on Metal3); every other check, `frozen` among them, and
  every own check passes. Release-2's final revision, with the antenna step before 74159db, had none.

The antenna step of 74159db moved each far diode onto the nearest violating gate and so took diodes
away from the gates they protected; the violation moved between the gates of one net from round to
round. be8d097 leaves every diode that is within reach of a gate of its net and gives each violating
gate its own, and a1265e9 allows 8 rounds. The same ECO stage on release-3's base routed database,
at the thread count of `make signoff` (run eco-t3, not a clean checkout), ended with 0 antenna nets,
and sign-off's antenna, routing, slack, clocks and electrical checks pass on it (setup +0.391 ns and
hold +0.063 ns worst), and sign-off's LVS passes on it (eco-t3-so3; its DRC run was cut off with the
machine and gave no result). The final revision's ECO stage on release-3's final routed database
(eco-t3 final) ended with 0 antenna nets after 3 rounds (362, 15, 1 nets at their starts), its own
extraction reading +0.478 ns setup and -0.003 ns hold at slow, +0.029 ns hold at fast; its sign-off
check was cut off with the machine and gave no result. No whole `make signoff`
from a clean checkout has run since be8d097.

## Targets and results

Figures come from the run named in the last column. release-3 ran c2adbc8 from a clean clone; the
README describes the commit that last changed it and its ancestors. After c2adbc8 come the LEF
antenna values (1b79786, run lef-antenna-1 on release-2's database), the ECO's antenna step
(be8d097) and its round limit (a1265e9), tried in the scratch runs ant-t3, ant-t3f and eco-t3 and
not in a whole flow. The base RTL was frozen at `54a799c` with the outline; it changed twice since,
both named in `doc/plan.rst` (f3588c2, the equalizer's error computation; 2f27ffa, a readback fault).

Base revision (`merope_rx`), release-3 at c2adbc8 unless the row says otherwise:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV, routed and extracted | 8.695 ns, WNS >= 0 | +0.291 ns slow, +1.548 typical, +1.992 fast; shift +17.837, +18.433, +18.766 | release-3 |
| Hold at every corner, both modes | >= 0 | func +0.099 ns slow, +0.109 typical, +0.062 fast; shift +0.101, +0.086, +0.060 | release-3 |
| Removal and recovery | >= 0 | met in both modes at every corner | release-3 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.195, tree +0.115, global route +0.100, routed -0.062 ns before the ECO and +0.505 after it (own extraction) | release-3 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | release-3 bench |
| Sustained run length | < 50,000 cycles | 44,530 | release-3 bench |
| Cells | about 31,000 (estimate) | 75,016 standard cells and 15 SRAMs synthesized (16,560 flip-flops) | release-3 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um; 50.15% synthesized (own utilization check); 60.27% routed with tree, repair and scan cells (sign-off) | release-3 |
| Coverage | 90% lines and branches | 98.9% lines, 97.7% branches | release-3 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-3 |
| Routing | no overflow, marker, open or short | 0 overflow, 0 router markers, 0 opens and shorts | release-3 |
| Antenna | clean | **1 net**, net29662 at 205.34 against 200 on Metal3; 0 nets with the ECO stage of be8d097 on the same routed database (scratch, not a clean checkout) | release-3; eco-t3 |
| Setup and hold with be8d097's ECO stage | as above | setup +0.391 ns slow, +1.551 typical, +1.993 fast; hold func +0.115, +0.117, +0.064, shift +0.115, +0.090, +0.063 (sign-off's slack check) | eco-t3-so2 (scratch) |
| DRC (kit deck) | no marker | 0 markers (density not checked) | release-3 |
| LVS | clean | clean (SRAMs as black boxes) | release-3 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.105% (1.26 mV) | release-3 |
| Power on the workload | reported | 134.9 mW at typical (clock network 61.7 mW, SRAMs 12.0 mW) | release-3 |
| Electrical limits | Liberty and SDC | met, 19 of 19 items | release-3 |
| Clock-pin slew | 150 ps at typical | met | release-3 |
| Equivalence, RTL, gate simulation, crossings | pass | pass | release-3 |
| Own checks | pass | scan shift through 8 chains of 2,070 flops (16,560), four-state run, utilization 50.15%, clock report (SRAM leads 0.693 to 0.912 ns at slow, `fe_` registers -0.114 to -0.049 ns from the mean), hold cells (0 of 2,021 on macro inputs): all pass; each fails on its bad case | release-3 |

Final revision (`merope_rx_final`), release-3 at c2adbc8:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | release-3 |
| Coverage | 90% lines and branches | 98.9% lines, 97.8% branches | release-3 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-3 |
| Cycles per iteration, sustained run | as the base | 517, 44,530 cycles | release-3 |
| Synthesized size | <= 54% of the core | 76,913 cells, 50.73% of the core with the SRAMs (own utilization check); 61.00% routed (sign-off) | release-3 |
| Estimator in the spine | between the west and middle columns | 1,523 of 1,523 fenced cells, x 922.56 to 1,135.68 um, y 574.56 to 1,398.60 um | release-3 (placement) |
| Global route | no overflow | 17 congested edges on the first pass, 0 on the second with less derating | release-3 |
| Setup, routed and extracted | WNS >= 0 | +0.303 ns slow, +1.594 typical, +2.010 fast; shift +17.493, +18.197, +18.610 | release-3 |
| Hold at every corner, both modes | >= 0 | func +0.099 ns slow, +0.097 typical, +0.060 fast; shift +0.177, +0.135, +0.060 | release-3 |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | pass, 3 of 3, against release-3's base database | release-3 |
| Antenna | clean | **1 net**, `sram_clock_west_net` at 592.93 against 200 on Metal3 | release-3 |
| Electrical limits, routing, macros, grid | clean | pass (electrical 19 of 19) | release-3 |
| Clock-pin slew | 150 ps at typical | met | release-3 |
| Equivalence, RTL, gate simulation, crossings, power | pass | pass; 135.3 mW on the workload at typical | release-3 |
| DRC, LVS, IR drop | as the base | DRC 0 markers (density not checked), LVS clean, IR drop 0.124% (1.48 mV) | release-3 |
| Own checks | pass | scan shift through 8 chains of 2,131 or 2,132 flops (17,052), four-state run, utilization 50.73%, clock report (SRAM leads 0.617 to 0.926 ns at slow), hold cells (1 of 1,630 on macro inputs): all pass | release-3 |

## State

Closed (records in `runs/closure.rst`):
- setup and hold at every corner in both modes, removal and recovery, every electrical limit, the
  clock-pin slew and the own clock report of both revisions (release-2, and again in release-3);
- `make signoff` builds both revisions from a clean checkout side by side, records them, runs every
  own check with `-k` and builds both revisions' views;
- the estimator fenced to the spine, and the final revision's global-route overflow (a second pass
  with less derating);
- the abstract's antenna values: `make views` gives each signal pin of the LEF its gate and
  diffusion area and its metal inside the block (1b79786, run lef-antenna-1 on release-2's database;
  `doc/integration.rst`).

Open:
- antenna, both revisions: one net each in release-3 (base net29662 at 205.34, final
  `sram_clock_west_net` at 592.93, against 200). The ECO's diode step of 74159db took diodes away
  from the gates they protected; be8d097 keeps them and gives each violating gate its own, and
  a1265e9 allows 8 rounds. Base: 0 nets after the whole ECO stage on release-3's routed database
  (eco-t3). Final: 0 nets after 3 rounds on release-3's final routed database (eco-t3 final;
  sign-off not run on it, the run having been cut off). No whole run from a clean checkout has used these commits.
  `signoff/pending` is empty: no check is expected to stay failed.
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
calls it. On a clean clone of a1265e9 with an empty HOME, beside the release run release-3 and the
scratch run eco-t3, it printed "ci: 6 passed, 0 failed" after 1,621 s (27 min 1 s: function 489 s,
flow 946 s, final-function 28 s, final-early 153 s, own-check cases 3 s); on 1b79786, beside
release-3 alone, 1,281 s.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish`, `make gds` (databases in `build/flow/<stage>/`), and the same with a `final-` prefix
for the final revision (in `build/final_rev/flow/<stage>/`). `make signoff` rebuilds both revisions
from a clean checkout, the two side by side (`scripts/signoff_all.sh`), runs `signoff run` with
`--record` on `signoff/merope_rx.toml` and `signoff/merope_rx_final.toml`, the own checks on each
(with `-k`, so that every one runs) and `make views` and `make final-views`, and writes its wall time
and commit to `build/signoff/merope_rx.time` (logs in `build/signoff/<revision>.log`). The final
revision's sign-off run waits for the base's, since two side by side with the rest of a release run
went over the machine's 47 GB (run final-k); each revision's views are built while the other's
sign-off run goes on. `make views` and `make final-views` write the hand-off views of a revision to
its `views/` folder. `make power-sources` writes the `[power]` table of
`signoff/merope_rx.common.toml`, and `make pin-table` writes `doc/pins.rst`.
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m
model.selftest` and `python3 -m model.cycles` check the model and print the decoder cycles.
