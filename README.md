# Merope-RX

Merope-RX is the receive block of an HF modem chip. It takes sixteen time-multiplexed HF channels
from the channelizer, equalizes each with a probe-trained fractionally spaced decision-feedback
equalizer, demaps to 4-bit LLRs, deinterleaves through a page pool and decodes with a layered offset
min-sum QC-LDPC decoder (24 block columns, 48-bit circulants, rates 1/2, 2/3 and 3/4). Decoded
codewords and configuration packets use a 32-bit valid/ready host link. The block is one flat
design (`merope_rx`) in IHP SG13G2 with 15 SRAM macros, a 115 MHz core clock and a 50 MHz
asynchronous host clock.

![Placed layout](runs/placed.png)

The picture is the placed database of run place-3 (standard cells in the horizontal spine, SRAM
columns above and below, the hatched spine area held at low density for the final revision).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). The README describes
commit `1308052` and later; each run names its own source commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 8.695 ns, WNS >= 0 at sign-off | -0.302 ns placed (target for placement: -0.43 ns) | place-3 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 (516 in steady state) | bench test=workload |
| Sustained run length | < 50,000 cycles | 44,530 | bench test=workload |
| Cells | about 31,000 (estimate) | 73,764 at NODE_UNITS 8, 71,277 at 6 | synth-n8, synth-n6 |
| Outline | 1.4:1, 50% at RTL freeze | 3071 x 2201 um die, 50.0% synthesized, 55.5% placed (provisional, RTL not frozen) | place-3 |
| Hold at slow and fast | >= 0 | not measured yet (no clock tree) | |
| Routing, DRC, LVS, antenna, IR drop (3%) | clean | not reached yet | |

## State

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`), review table with rows R1 to R14
  (`doc/design_review.rst`), integration notes;
- bit-accurate model (`model/`) with the code design and the decoder cycle model;
- full-size RTL of every unit and all 15 SRAMs, top-level testbench of eleven runs from the
  specification, all passing on the RTL (`signoff run --only lock,design,bench,coverage`: PASS);
- constraints for `func` and `shift`, flow through placement with scan, early sign-off and the
  floorplan check.

Open (each with its figure in `signoff/pending`):
- seven surviving mutants of the default draw still need better tests (the bars pass: 27 of 30
  caught over all modules, 16 of 20 in control logic; run mutants-1 in `runs/mutants.rst`);
- clock tree, routing, GDS and the whole sign-off run;
- the locked cell limit (62,000) does not state the specification's estimate of about 31,000.

The design is not signed off.

## Tools

The project needs the installed sign-off command `signoff` (the only judge: only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

It runs `signoff lock`, `signoff run signoff/merope_rx.toml --only lock,design,bench,coverage,mutants`,
and the flow through placement with its checks (`make ci-flow`: unconstrained endpoints, constraints
that match nothing, macro placement, supply connections, `signoff run --early` on the placed database,
and `scripts/check_floorplan.py`, which is also run on a bad case that it must reject). `.ci/run`
installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make place` (databases in `build/flow/<stage>/`);
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m model.selftest`
and `python3 -m model.cycles` check the model and print the decoder cycles.
