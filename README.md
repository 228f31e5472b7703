# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run full2](runs/full2.png)

The routed design (run full2): tone buffer macros as two columns on the west
edge, the transform's bank sets in the centre, the profile macros in rows on
the north and south edges with the noise map between them, and the reserved
M7 bands in yellow over the cells.

**Status: not signed off.** Run full2 took the RTL with its two changes
after freeze (46c8c4e), the redesigned grid and clock trees and the
post-route repair stage from synthesis to GDS and through every sign-off
check (run record runs/full2.rst). 23 checks pass, DRC and electrical among
them. Open are setup (-69.7 ps at SS on 31 endpoints, the per-stream
set-sum enables), port skew on two registers (53.6 ps against 44.4), static
IR (VDD 2.17%, VSS 2.32% against 2%), the recorded figures in
runs/signoff.csv (still rel1's) and the project's register-skew check
(118.5 ps against 44.4). Each stands in `signoff/pending` with its figure.
full2 ran in the working build folder with earlier databases held, not from
a clean checkout, so it is not a release run.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,179 | rel1, c626b96 |
| bench runs against the model | all pass | 16 of 16 on RTL; gatesim passes on both netlists | rel1, c626b96 |
| line and branch coverage | 90% | 98.8%, 98.2% | mut4, 25cf824; passes in rel1 and ci9 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 90% (2 survivors) | mut4, 25cf824; passes in rel1 and ci9 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | rel1, c626b96 |
| cells, `DETECTOR_LANES` = 1 (kept) | 88,308 planned (the plan's Size section), at most 100,000 | 88,423 synthesized; 88,308 after the read-path and set-sum changes | rel1, c626b96; signoff size check at 46c8c4e |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | -69.7 ps, 31 endpoints (set-sum enables); rel1 -227.0 ps | full2, be0bab7 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +1.8 ps (worst of all corners and both modes); rel1 -14.0 ps | full2, be0bab7 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port skew 53.6 ps on 2 of 171 clk port registers | full2, be0bab7 |
| clock pin slew at TT | 60 ps | 41.8 ps; rel1 88.2 ps | full2, be0bab7 |
| register skew per clock (own script, extracted) | 5% of the period | clk 118.5 ps, axi_clk 41.4 ps; SRAM clocks -9.4 to +22.9 ps from the register mean; mean clk insertion 594 ps | full2, be0bab7 |
| static IR drop, bump points | 2% per rail | VDD 2.17%, VSS 2.32%; rel1 10.83% and 15.23% | full2, be0bab7 |
| routing | no overflow, no violation | 0 overflow (14.11% used), 0 router violations, routing check passes | full2, be0bab7 |
| DRC | no class beyond a stock block's | passes; rel1 had M6.W.2 (205) and V7.M7.EN.1 (50) | full2, be0bab7 |
| LVS, equivalence, crossings | pass | pass | rel1, c626b96 |
| power at TT, workload run | none | 174.2 mW | full2, be0bab7 |
| utilization, aspect | 52%, 1.5:1 | 52.0% planned, core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | rel1, c626b96 |
| SLVT share | at most 35% | 10.2% of 107,080 cells (filler, decap and taps left out) | rel1, c626b96 |
| scan | 16 chains within 5% | 16 chains of 667 to 668 flops, 12 lockup latches; shift flush on the final netlist | rel1, c626b96 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 94 groups, largest gap 24.1 um, every row site within 18.7 um | rel1, c626b96 |
| M7 bands | no block wire in the reserved third | 27 bands (33.7% of the width), no wire in them | rel1, c626b96 |
| A1 changes | at most 30 gates each | rounding 30, sticky flag 10, mapped to named spares on the final database | rel1, c626b96 |
| A1 equivalence to the patched RTL | proved | equiv passes; frozen: no cell added, moved or resized, 73 nets rerouted | a1eco1, on rel1's database |
| A1 base-layer XOR | empty | 16 layers below V0, no difference | a1eco1, on rel1's database |

Run records are in `runs/`; `runs/README.rst` has the table of runs.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model; all RTL units, frozen; the top-level bench,
coverage and mutants in CI; the four-state reset check; floorplan at 52% and
1.5:1 from the measured areas; power grid; placement; scan stitching with
its shift check; clock trees with trunks, SRAM clocks on the register tree,
balanced gated groups and port registers near the mean arrival; global and
detailed routing with no overflow and no router violation; the final
database, netlist and GDS; `make signoff` from a clean checkout with the
sign-off command and the project's own checks; the A1 patches drafted in
`eco/` and mapped to named spares (`make a1-map`); the outline fixed at
freeze and held by the floorplan check; the A1 ECO stage (`make a1`) with
its base-layer XOR; the post-route repair stage; the hand-off views
(`make views`) and the spare map (`make spare-map`).

Open:
- Static IR drop: VDD 2.17% and VSS 2.32% against 2% (run full2; rel1 read
  10.8% and 15.2%), worst at the clock buffers beside bank set A. Note that
  the sign-off adds the specification's SRAM power to each macro's own
  Liberty power, so the macros draw 140 of 175 mW in that analysis.
- Setup: -69.7 ps at SS on 31 endpoints (run full2), the per-stream
  set-sum enables, whose input logic now reaches eight registers placed by
  their streams. rel1's AXI4-Lite read path is gone.
- Port skew: two `clk` port registers are 53.6 ps before the mean against
  44.4 ps (run full2).
- Clock trees: the mean `clk` insertion is 555 ps at SS (rel1 653 ps)
  against a target of about 330 ps, and the project's check reads 118.5 ps
  of register skew against 44.4 ps. The leaf balancing works on placement
  estimates, and the spread returns after hold repair and routing.
- `runs/signoff.csv` still holds rel1's figures; `signoff run --record`
  has not run on full2's layout.
- Mutants: two survive the sign-off mutant run (mut4). The bin_power
  clock-gate enable is caught by `make check-clock-gate` (a bound checker,
  which the sign-off bench cannot hold), not by the sign-off run, and the
  end-word test of bin_power's root tag capture is equivalent (design
  review). The N2 pass read at half rate, a survivor in mut3, is caught in
  mut4 by the timed root of the bench run `basic`.
- A1: the ECO stage has run on rel1's database only (run a1eco1). The A1
  bench passes on the patched RTL and fails on A0's (run a1bench1), but A1
  timing and the rest of A1's sign-off have not run, the A1 bench is not in
  CI, and `make signoff` does not build A1 yet.

`signoff/pending` lists every sign-off check that has not passed, with its
figure and reason.

## Tools

The project needs the machine's `signoff` command (the sign-off), Verilator,
Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout for the stream-out, and Python 3 with NumPy.

## Test command

    make -j 3 ci

It runs the model's fixed-point check, the four-state reset check,
`signoff run signoff/prach_detector.toml --only lock,design,bench,mutants,coverage`,
and the flow through placement without timing repair in `build/ci-flow`,
followed by the constraint check in both modes, the floorplan check and
`signoff run --early` on the placed database. It took 22 min 53 s (run ci12,
7e87eef) on 15 cores, beside a flow run.

`make signoff` rebuilds everything from a clean checkout to GDS, with the
post-route repair stage between routing and the final database, runs
`signoff run` with every check and then the project's own checks on the
final layout: power feed points against their generator, scan flush on the
final netlist, four-state reset, bin_power's clock gate, SLVT share,
floorplan outline and pin sides, A1 spare mapping, spare groups, M7 bands,
clock skew and scan chains. It took 2 hours 12 minutes on eight threads
(run rel1, before the repair stage existed).

`make views` writes the hand-off views of the final database (GDS, LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode)
into `build/views/a0/`, and `make spare-map` generates the spare map from the
final database and its A1 map. Both were run on rel1's database, the views in
3 minutes with `make -j 4`.

`make a1` builds the A1 revision from A0's final database into
`build/flow_a1` (about 24 minutes on four threads, run a1eco1).
`make check-a1-xor` compares its layers below V0 with A0's GDS, and
`make a1-bench` runs the bench with the A1 cases on the patched RTL. `make
signoff` does not include them yet.

## Layout of the repository

`rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/` case generator and generated cases, `constraints/` SDC by mode,
`flow/` flow configuration and stage scripts, `scripts/` project checks,
`eco/` A1 patches, `signoff/` sign-off configuration, limits and open items,
`doc/` documents, `runs/` run records.
