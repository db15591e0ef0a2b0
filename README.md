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

The picture is the routed base layout of the release run release-2 (clean clone of 9348bdf):
standard cells between the SRAM columns and in the horizontal spine; the spine between the west and
middle columns is empty in the base. The final revision's layout from the same run is in
`runs/routed_final.png`, with the estimator in that spine.

## Release 1.0

Release 1.0 is the commit 9348bdf, tagged `v1.0`. The release run release-2 is `make signoff` on a
clean clone of 9348bdf with an empty build folder: both revisions rebuilt side by side from their
sources, each revision's sign-off configuration run with `--record`, the own checks on each, and the
hand-off views of each (`make views`, `make final-views`, called by `make signoff`). Record in
`runs/closure.rst`, section "Release run release-2"; views in `runs/views_release-2.txt` and
`runs/views_final_release-2.txt`; `runs/signoff.csv` is the file that this run's `--record` wrote.
It took 19,313 s (5 h 22 min) of wall time for both revisions, status 1.

**Neither revision of release 1.0 is signed off.**

- Base: "SIGNOFF FAIL merope_rx (not signed off): 26 passed; failed: slack, clocks; open: antenna;
  not applicable: frozen, rebuilt, levels, faults, record". One net breaks the antenna rule
  (`u_equalizer.u_scheduler.lt_error[52]`, ratio 227.51 against 200 on Metal2). Hold and clock-pin
  slew were met at every corner in both modes; `slack` and `clocks` fail only because the release
  commit's `signoff/pending` still lists release-1's hold and clock-pin misses, under which nothing
  fails any more ("nothing fails under the pending row ...: remove the row"). Every own check passes.
- Final: "SIGNOFF FAIL merope_rx_final (not signed off): 29 passed; failed: clocks; not applicable:
  rebuilt, levels, faults, record". `clocks` fails only on the release commit's pending row for
  final-k's clock-pin misses, under which nothing fails any more; every other check passes, `frozen`
  among them (outline and every pin identical to the base's). Every own check passes.

The fix for the base's last antenna net is committed after the release (74159db, tried on
release-2's database in run ant-t2, not yet run in a whole flow). After it, `signoff/pending` lost
every row: the stale hold and clock-pin rows of both revisions, the own clock report's rows (both
revisions pass it), and the base's antenna row, since the fix cleared that net in ant-t2 and a row
under which nothing fails fails its check. A whole run that still finds the net fails
`antenna` instead of leaving it open. No release has been built with both yet.

## Targets and results

Figures come from the run named in the last column. release-2 ran 9348bdf from a clean clone. The
README describes the commit that last changed it and its ancestors: the flow change after 9348bdf
(74159db, antenna diodes) has not run in a whole flow. The base RTL was frozen at `54a799c` with the
outline; it changed twice since, both named in `doc/plan.rst` (f3588c2, the equalizer's error
computation; 2f27ffa, a readback fault).

Base revision (`merope_rx`), release-2 at 9348bdf:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup with OCV, routed and extracted | 8.695 ns, WNS >= 0 | +0.387 ns slow, +1.554 typical, +1.995 fast; shift +17.836, +18.431, +18.764 | release-2 |
| Hold at every corner, both modes | >= 0 | func +0.115 ns slow, +0.117 typical, +0.063 fast; shift +0.115, +0.089, +0.063 | release-2 |
| Removal and recovery | >= 0 | met in both modes at every corner | release-2 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.195, tree +0.115, global route +0.100, routed -0.062 ns before the ECO and +0.603 after it (own extraction) | release-2 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | release-2 bench |
| Sustained run length | < 50,000 cycles | 44,530 | release-2 bench |
| Cells | about 31,000 (estimate) | 75,016 standard cells and 15 SRAMs synthesized (16,560 flip-flops) | release-2 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um; 50.15% synthesized (own utilization check); 60.27% routed with tree, repair and scan cells (sign-off) | release-2 |
| Coverage | 90% lines and branches | 98.9% lines, 97.7% branches | release-2 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-2 |
| Routing | no overflow, marker, open or short | 0 overflow, 0 router markers, 0 opens and shorts | release-2 |
| Antenna | clean | 1 net, ratio 227.51 against 200 | release-2 |
| DRC (kit deck) | no marker | 0 markers (density not checked) | release-2 |
| LVS | clean | clean (SRAMs as black boxes) | release-2 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.105% (1.26 mV) | release-2 |
| Power on the workload | reported | 134.9 mW at typical (clock network 61.7 mW, SRAMs 12.0 mW) | release-2 |
| Electrical limits | Liberty and SDC | met, 19 of 19 items | release-2 |
| Clock-pin slew | 150 ps at typical | met | release-2 |
| Equivalence, RTL, gate simulation, crossings | pass | pass | release-2 |
| Own checks | pass | scan shift through 8 chains of 2,070 flops (16,560), four-state run, utilization 50.15%, clock report (SRAM leads 0.693 to 0.912 ns at slow, `fe_` registers -0.114 to -0.049 ns from the mean), hold cells (0 of 2,021 on macro inputs): all pass; each fails on its bad case | release-2 |

Final revision (`merope_rx_final`), release-2 at 9348bdf:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | release-2 |
| Coverage | 90% lines and branches | 98.9% lines, 97.8% branches | release-2 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release-2 |
| Cycles per iteration, sustained run | as the base | 517, 44,530 cycles | release-2 |
| Synthesized size | <= 54% of the core | 76,913 cells, 50.73% of the core with the SRAMs (own utilization check); 60.99% routed (sign-off) | release-2 |
| Estimator in the spine | between the west and middle columns | 1,523 of 1,523 fenced cells, x 922.56 to 1,135.68 um, y 574.56 to 1,398.60 um | release-2 (placement) |
| Global route | no overflow | 17 congested edges on the first pass, 0 on the second with less derating | release-2 |
| Setup, routed and extracted | WNS >= 0 | +0.288 ns slow, +1.595 typical, +2.011 fast; shift +17.528, +18.216, +18.625 | release-2 |
| Hold at every corner, both modes | >= 0 | func +0.073 ns slow, +0.087 typical, +0.062 fast; shift +0.178, +0.136, +0.062 | release-2 |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | pass, 3 of 3, against release-2's base database | release-2 |
| Antenna, electrical limits, routing, macros, grid | clean | pass (antenna 0 nets, electrical 19 of 19) | release-2 |
| Clock-pin slew | 150 ps at typical | met | release-2 |
| Equivalence, RTL, gate simulation, crossings, power | pass | pass; 135.3 mW on the workload at typical | release-2 |
| DRC, LVS, IR drop | as the base | DRC 0 markers (density not checked), LVS clean, IR drop 0.123% (1.48 mV) | release-2 |
| Own checks | pass | scan shift through 8 chains of 2,131 or 2,132 flops (17,052), four-state run, utilization 50.73%, clock report (SRAM leads 0.617 to 0.926 ns at slow), hold cells (1 of 1,630 on macro inputs): all pass | release-2 |

## State

Closed by release-2 (records in `runs/closure.rst`):
- setup and hold at every corner in both modes, removal and recovery, every electrical limit and the
  clock-pin slew of the base; the hold and clock-pin misses of release-1 came from ECO clock-pin
  buffers at the centroid of distant sinks, and the clustering of 4950955 removed them;
- the own clock report's SRAM lead band: the tree stage now holds each macro's lead against every
  register at its pins, as the report does (9348bdf);
- `make signoff` builds both revisions from a clean checkout side by side, records them, runs every
  own check with `-k` and builds both revisions' views;
- the estimator fenced to the spine, and the final revision's global-route overflow (a second pass
  with less derating).

Open (`signoff/pending` is empty after the release, since release-2 met everything that it listed):
- base: one antenna net (`u_equalizer.u_scheduler.lt_error[52]`, 227.51 against 200):
  `repair_antennas` legalizes its diodes along the gate's column, 68 to 87 um from it; 74159db moves
  the diodes of a still-violating net beside its gate, tried on release-2's database (run ant-t2: the
  net clean, 0 router markers) and not yet run in a whole flow;
- final revision: nothing but the stale pending row of the release commit; run check-head (release-2's
  databases, the pending file without it, not a clean checkout) passes slack and clocks;
- a whole `make signoff` from a clean checkout of a commit with 74159db and the pending rows removed,
  which would give the base SIGNOFF PASS if the antenna fix holds;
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
calls it. On a clean clone of 1b79786 with an empty HOME, beside the release run release-3, it
printed "ci: 6 passed, 0 failed" after 1,281 s (21 min 21 s: function 299 s, flow 810 s,
final-function 21 s, final-early 147 s, own-check cases 3 s); on b6d0144, 1,311 s.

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
