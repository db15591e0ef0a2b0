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

![Routed layout](runs/routed.png)

The picture is the routed base layout of run signoff-3 (RTL of 2f27ffa, stages of 4f3d558, ECO stage
of 46a159d): standard cells in the horizontal spine and between the SRAM columns, the spine area
between the west and middle columns held at low density for the final revision.

## Targets and results

Figures come from the runs named in the last column (records in `runs/closure.rst`, table in
`runs/runs.rst`). The README describes commit `d522feb` and its ancestors. The base RTL was frozen
at `54a799c` with the outline; it has since changed twice, both times named in `doc/plan.rst`: the
equalizer's error computation (f3588c2, 22 cell stages that were signoff-2's worst path) and a readback
fault that lost a receiving channel's frame (2f27ffa). The latest whole sign-off run of the base is
signoff-3: `signoff run signoff/merope_rx.toml --record` on the layout of 2f27ffa built stage by stage
(not `make signoff` from a clean checkout), 3,514 s for the sign-off run. Its verdict: "SIGNOFF FAIL merope_rx (not signed off): 25 passed; failed: antenna, slack, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults" (record failed only on its stale pending row, which is removed; antenna and slack failed on misses that were not yet on the pending list, now listed).

Base revision (`merope_rx`):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV, routed and extracted | 8.695 ns, WNS >= 0 at sign-off | +0.182 ns at slow, +1.602 typical, +2.022 fast; shift +18.06 or more (signoff-2: -3.439 ns) | signoff-3 |
| Hold at every corner, both modes | >= 0 | -0.285 ns slow, -0.125 ns typical, -0.049 ns fast, in `func` and `shift`, all on scan inputs of the deinterleaver's capture registers | signoff-3 |
| Removal in shift | >= 0 | met (signoff-2: -0.033 ns) | signoff-3 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.339, tree +0.204, global route +0.087, routed +0.033 ns (own extraction) | place-8, cts-8, route-8 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | signoff-3 bench |
| Sustained run length | < 50,000 cycles | 44,530 | signoff-3 bench |
| Cells | about 31,000 (estimate) | 75,016 standard cells and 15 SRAMs synthesized at NODE_UNITS 8 (16,560 flip-flops) | signoff-3, place-8 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um, core 3060.48 x 2184.84 um; 50.06% synthesized | place-8 |
| Coverage | 90% lines and branches | 98.9% lines, 97.7% branches | signoff-3 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants-4, signoff-3 |
| Routing | no overflow, no marker, open or short | 0 overflow, 0 router markers | route-8, eco-8, signoff-3 |
| Antenna | clean | 2 nets (ratio 214.43 and 291.62 against 200) | signoff-3 |
| DRC (kit deck) | no marker | 0 markers (862 rules; density not checked) | signoff-3 |
| LVS | clean | clean (SRAMs as black boxes) | signoff-3 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.105% VDD (1.25 mV), 0.103% VSS | signoff-3 |
| Power on the workload | reported | 134.9 mW at typical | signoff-3 |
| Electrical limits | Liberty and SDC | 73 slew pins at slow (worst 3.14 ns against 2.507); SRAM pin limits and fanout met | signoff-3 |
| Clock-pin slew | 150 ps at typical | 4 pins over, worst 232.71 ps at the lockup latch's gate | signoff-3 |
| Equivalence, RTL, gate simulation, crossings | pass | pass | signoff-3 |

Final revision (`merope_rx_final`):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | final-bench-2 |
| Coverage | 90% lines and branches | 98.9% lines, 97.8% branches | final-covmut-1 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | final-covmut-1 |
| Synthesized size | about 2,500 cells more; <= 54% of the core | 76,928 cells (+1,897), 50.73% (own utilization check) | final-fp-1 |
| Early sign-off on the synthesized netlist | no failure | SIGNOFF PARTIAL, 4 passed | CI (final-early) |
| Setup at global route, slow | >= 0 | +0.142 ns, TNS 0, overflow 0 | final-route-1 |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | not run: no whole sign-off run of the final revision yet | |


## State

Closed in this pass:
- setup at slow, the SRAM pin limits, clock fanout and removal in `shift`, measured by sign-off
  (signoff-3), after the fixes at their causes recorded in `runs/closure.rst`: sign-off's RC in every
  stage, positive margins, padded placement, no antenna diodes or wire limit at global route, SRAM pin
  cells at the macro edges, clock repair in the tree stage, shift hold and removal before global
  routing, an ECO that routes again from its guides;
- two RTL changes (error computation, readback fault), the bench cases and mutant survivors behind
  them, coverage and mutants run again;
- the final revision's specification, design review rows R15 and R16, model, RTL and testbench as
  `eco/final.patch`, with its function checks passing and its flow through global routing;
- generated power sources and pin table, the views target (`make views`, tested on a routed base
  database), integration notes for both revisions.

Open (each with its figure in `signoff/pending`):
- hold on 44 scan inputs of the deinterleaver's capture registers after the ECO, caused by rerouting
  the clock nets; the ECO keeps the clock wires from 4d50973, which has not run yet;
- 73 slew pins at slow from antenna diodes added after the last slew repair, two antenna nets, and
  the lockup latch's gate at 232.71 ps;
- the final revision's layout has reached global routing only (the estimator landed east of the
  spine held for it, at x 1547 to 1892 um, and needs a region of its own), and its whole sign-off run,
  `[frozen]` check, views and the release are not done;
- `make signoff` has not run from a clean checkout at this commit, so its wall time is not known;
  release 1.0 is not tagged;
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
calls it. On a clean clone of 4d50973 with an empty HOME it printed "ci: 6 passed, 0 failed" after
21 min 19 s on a loaded machine (function 438 s, flow 687 s, final revision 19 s and 131 s).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish`, `make gds` (databases in `build/flow/<stage>/`), and the same with a `final-` prefix
for the final revision (in `build/final_rev/flow/<stage>/`). `make signoff` rebuilds both revisions
from a clean checkout, runs `signoff run` with `--record` on `signoff/merope_rx.toml` and
`signoff/merope_rx_final.toml` and the own checks on each, and writes its wall time and commit to
`build/signoff/merope_rx.time`. `make views` and `make final-views` write the hand-off views of a
revision to its `views/` folder. `make power-sources` writes the `[power]` table of
`signoff/merope_rx.common.toml`, and `make pin-table` writes `doc/pins.rst`.
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m
model.selftest` and `python3 -m model.cycles` check the model and print the decoder cycles.
