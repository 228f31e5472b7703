# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

No layout picture yet: the design has not been placed.

**Status: not signed off.** The RTL is complete at full size and passes its
bench, coverage and mutant checks. Synthesis, the physical flow and the
sign-off run of the layout are open.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,184 | bench2, d9dc3d3 |
| bench runs against the model | all pass | 10 of 10 | bench2, d9dc3d3 |
| line and branch coverage | 90% | passes | mut1, d9dc3d3 |
| mutants caught | 26 of 30, 14 of 20 | passes, 5 survivors | mut1, d9dc3d3 |
| clk period at SS | 888.9 ps | not run | |
| setup / hold uncertainty | 25 / 8 ps | in constraints, not timed | |
| tone input delay | 355 ps | in constraints, not timed | |
| result output delay | 490 ps | in constraints, not timed | |
| AXI4-Lite delay | 890 ps | in constraints, not timed | |
| SLVT share | at most 35% | not run | |
| utilization, aspect | 52%, 1.5:1 | not run | |
| static IR drop | 2% per rail | not run | |
| spare groups | 25 um grid | not run | |
| scan | 16 chains within 5% | not built | |
| cells | about 50,000 | not counted | |

## Closed and open

Closed: specification, interface and review table; bit-accurate reference
model with its fixed-point check; all RTL units; the top-level bench with ten
runs, each checking every result word and register read against the model.

Open: synthesis and the lane setting chosen from the cell count
(`DETECTOR_LANES` is 1 for now); floorplan, power grid and placement scripts
(written, not yet run on the full design); scan, clock trees, routing, GDS;
the full sign-off run; better tests for the five surviving mutants; the A1
patches. `signoff/pending` lists every sign-off check that has not run.

## Tools

The project needs the machine's `signoff` command (the sign-off), Verilator,
Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and
Python 3 with NumPy.

## Test command

    make ci

It runs the model's fixed-point check and
`signoff run signoff/prach_detector.toml --only lock,design,bench,mutants`.
The flow through global placement (`make ci-flow`) and the early sign-off of
the placed database are not in CI yet, because they have not run on the full
design.

## Layout of the repository

`rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/` case generator and generated cases, `constraints/` SDC by mode,
`flow/` flow configuration and stage scripts, `signoff/` sign-off
configuration, limits and open items, `doc/` documents, `runs/` run records.
