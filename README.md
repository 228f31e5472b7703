# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel5](runs/rel5.png)

The released layout (run rel5): tone buffer macros as two columns on the
west edge, the transform's bank sets in the centre, the profile macros in
rows on the north and south edges with the noise map between them, and the
reserved M7 bands in yellow over the cells. The picture is made by
`scripts/layout_image.py`.

**Status: not signed off.** The RTL changed after release 1.1, in three
ways that the requirements ask for: the correlator now takes the TS 38.211
preamble (its reference is the DFT of the standard's root sequence, and
window ``v`` starts where cyclic shift ``v ncs`` lands), each window begins
with a guard of up to three delays so that a preamble is reported once,
and the input readies take their reset one edge ahead of the logic behind
them. The bench passes every run on this RTL, the new runs `nr_standard`
and `reset_edges` among them, and both new runs fail on the release 1.1
RTL. No layout of this RTL has reached sign-off yet: `make signoff` from a
clean clone at commit 2a60ffe (run rel9) is under way, so A0's and A1's
layout figures below are still those of release 1.1 (run rel5, RTL of
1711990) and describe that RTL, not the current one. rel9 routed with 0
overflow, and its post-route stage ended its fourth repair round with
setup at -16.41 ps on `u_result_egress.result_tdata[59]` (the
`m_axis_result_tready` load-enable paths that rel6c also missed) and hold
at +10.07 ps, with the clock-balanced `clk` register spread estimated at
62.8 ps (log of the post-route stage).

Release 1.1 (rel5) gives SIGNOFF PASS at both levels, but misses the
project's own register skew check (83.5 ps inside `clk` against 44.4 ps).
The post-route clock balancing by size meets it on rel6c's layout
(38.4 ps, same RTL as rel5), whose A0 sign-off missed setup by 0.05 ps on
one endpoint; the post-route stage now repairs setup up to its own margin.

## Targets and measured results

A0 is the base revision and A1 the metal-only respin built on A0's final
database. Every figure comes from run rel5 at commit ee0af86 unless the
row names another run.

| target | limit | A0 | A1 | run, commit |
|---|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,179: the mean spacing of the last ten root completions of the bench's workload case, which start from a partly filled pipeline (a steady state of back-to-back occasions is not measured) | 2,179 (bench on the patched RTL) | rel5, ee0af86 |
| bench runs against the model | all pass | 12 of 12 runs on the current RTL (nr_standard and reset_edges among them); on rel5: 16 of 16 items, gate-level simulation passes | 12 of 12 runs on the current patched RTL (sticky and nr_standard among them) | bench3 and a1bench3 at 086382e with the cases of 59e1bbc, rtlchk2 at 2a60ffe; rel5, ee0af86 |
| line and branch coverage | 90% | 99.10%, 98.36% | 98.8%, 98.2% on rel5's patched RTL | mut4 at 2a60ffe; rel5, ee0af86 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 90% (the 2 bin_power survivors, see Open) | 100%, 90% on rel5 | mut4 at 2a60ffe; rel5, ee0af86 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | not run on A1 | rel5, ee0af86 |
| cells, `DETECTOR_LANES` = 1 | 88,423 planned (the plan's Size section), at most 100,000 | 88,852 synthesized, 82,364 without buffers and ties; 97,639 placed (rel4 102,248) | no cell added or moved | rel5, ee0af86; rel4, 7bdafd8 |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | +5.32 ps (TT +115.4, FF +165.9); rel4 +0.69 ps, rel1 -227.0 ps | +5.35 ps (TT +114.0, FF +166.2) | rel5, ee0af86; rel4; rel1 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +10.1, +11.4, +10.0 ps | +4.4, +9.5, +10.0 ps (worst at SS and TT: an overflow count bit into the sticky flag flop) | rel5, ee0af86 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port-register skew clk 32.6 ps (limit 44.4), axi_clk 26.4 ps (limit 88.9) | sdc passes; clk 32.6 ps, axi_clk 26.4 ps | rel5, ee0af86 |
| clock pin slew at TT | 60 ps | 43.7 ps; rel1 88.2 ps | 43.7 ps | rel5, ee0af86 |
| register skew per clock (own script, extracted) | 5% of the period | **clk 83.5 ps (open)**, axi_clk 62.2 ps; SRAM clocks -20.1 to +15.4 ps from the register mean; mean clk insertion 596.7 ps; rel4 88.9 ps. With the post-route balancing by size (`ECO_CLOCK_BALANCE`, on by default since rel6c): 38.1 ps on tree6's layout (eco5), 46.0 ps after the post-route stage's second repair round (rel6b), **38.4 ps on rel6c's final layout (passes)**, SRAM clocks -16.2 to +7.1 ps, axi_clk 27.4 ps | tree unchanged | rel5, ee0af86; eco5, 18c7857; rel6b, 9c27d1e; rel6c, e5cd887 |
| static IR drop, bump points | 2% per rail | VDD 1.903%, VSS 1.921%, worst at a register file of bank set B; rel1 10.83%, 15.23% | 1.903%, 1.921% | rel5, ee0af86 |
| routing | no overflow, no violation | 0 overflow (13.98% used), 0 router violations, routing check passes | 0 router violations, 59 nets touched | rel5, ee0af86 |
| DRC | no class beyond a stock block's | passes (0 judged markers) | passes | rel5, ee0af86 |
| LVS, equivalence, crossings | pass | pass | pass | rel5, ee0af86 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 302 ps at SS (limit 320) | 0 pins over; worst 302 ps | rel5, ee0af86 |
| power at TT, workload run | none | 173.5 mW (macros 140.2 mW, estimates) | 173.5 mW | rel5, ee0af86 |
| utilization, aspect | 52%, 1.5:1 | 52.0% planned, 50.0% placed; core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | same outline | rel5, ee0af86 |
| SLVT share | at most 35% | 8.3% of 97,639 cells | as A0 (no cell resized) | rel5, ee0af86 |
| scan | 16 chains within 5% | 16 chains of 669 to 670 flops, regrouped by clock leaf, 10 lockup latches; shift flush on the final netlist passes | chains unchanged | rel5, ee0af86 |
| hold buffers | stated per run | 6,104 after the tree stage (rel4 9,465) | none added | rel5, ee0af86; rel4 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 94 complete groups, 188 spare flops, all on ungated leaves; largest gap 24.1 um, every row site within 18.8 um | 21 spares taken | rel5, ee0af86 |
| M7 bands | no block wire in the reserved third | 27 bands (33.7% of the core width), no wire in them | `make check-m7` not run on A1; the sign-off routing check passes | rel5, ee0af86 |
| A1 changes | at most 30 gates each | | rounding 30 (12 spares, 18 rewired cells), sticky flag 10 (9 spares, 1 rewired cell) | rel5, ee0af86 |
| A1 equivalence to the patched RTL | proved | | equiv passes (10,604 register next states, 108 outputs, 2,382 macro inputs); frozen passes (placement, clock tree, base layers; 45 cells with changed inputs, all listed) | rel5, ee0af86 |
| A1 base-layer XOR | empty | | 16 layers below V0, no difference (`scripts/check_base_xor.py`) | rel5, ee0af86 |

Run records are in `runs/`; `runs/README.rst` has the table of runs, and
`runs/signoff.csv` holds the figures that rel5's `signoff run --record`
wrote for both levels.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model; all RTL units, frozen; the top-level bench,
coverage and mutants in CI; the four-state reset check; floorplan at 52% and
1.5:1 with the outline fixed at freeze; power grid with the drop under 2%
on both rails; placement; scan stitching with its shift check, and the
chains regrouped by clock leaf after the tree (6,104 hold buffers at the
tree stage against rel4's 9,465); clock trees with trunks, SRAM clocks on
the register tree, balanced gated groups and port registers near the mean
arrival; global and detailed routing with no overflow and no router
violation; the post-route repair stage in separate sessions with repair
rounds until nothing is missed; setup, hold, slew and clock slew at every
corner in both modes; the final database, netlist and GDS; `make signoff`
from a clean checkout for both levels; the A1 ECO stage with its spare map,
base-layer XOR, sign-off and bench; the hand-off views of A0 and A1
(`make views`) and the spare map (`make spare-map`), both from rel5's
databases.

Open:
- Register skew inside `clk` (own script): 83.5 ps against 44.4 ps. Leaf
  balancing in the tree stage, balancing on the routed layout, splitting
  mixed tree nets (runs full2, route3, eco3) and the corrected group and
  leaf balancing (run tree6) missed it. The last is in `flow/cts.tcl` since
  commit 5b3f0ec, after rel5: it holds the tree stage's own estimate to
  37.3 ps (rel5 81.2 ps), but the extracted layout moves the group means
  apart again, and tree6's routed layout reads 75.0 ps. Sign-off's own
  clock checks (clock slew, port-register skew) pass.
- The tree stage of 5b3f0ec has run in `make signoff` once (rel6, commit
  983d464) and read as tree6 through detailed routing (75.0 ps routed).
  rel6 was stopped in the post-route stage, so no run has carried that
  tree stage with the default post-route stage to sign-off.
- A fifth attempt at the skew, clock balancing by size in the post-route
  stage (`ECO_CLOCK_BALANCE`, on by default since the end of rel6c). It took
  tree6's layout from 75.0 to 38.1 ps (eco5). In rel6b (commit 9c27d1e,
  from rel6's routed database) it reached 46.0 ps and moved the result
  port registers about 10 ps late against the registers' mean, and the
  `m_axis_result_tready` paths then missed hold (runs/rel6.rst). rel6b
  then stopped in the stage's finish part on five nets that its last
  repair round had left without wires; the stage now routes such nets
  again. rel6c (e5cd887, a 3 ps minimum gain per size) read 37.2 ps
  after its clock rounds with the port registers 1.7 ps before the mean,
  and 38.4 ps after its first repair round, but the result slice's ready
  paths then missed setup by 38.4 ps and hold by 16.5 ps, and after the
  second round setup by 9.8 ps (hold +6.0 ps). After the fourth round the
  stage read +0.63 ps and +9.13 ps and stopped. Its final layout passes
  `scripts/check_clock_tree.tcl` (38.4 ps), and its A0 sign-off passes
  every check but slack: setup -0.05 ps at SS on one endpoint, hold
  +8.7 ps, clock slew 51.1 ps at TT, port-register skew 22.9 ps, drop
  1.919%, 97,545 placed cells, 173.2 mW. Its own checks passed up to the
  spare check (equivalence, feed points, scan flush, reset, SLVT,
  floorplan, A1 map, gate checker); the M7 band and scan chain checks and
  the A1 chain were stopped when these records were written.
- Mutants: two control mutants of `bin_power` survive the sign-off mutant
  run. The clock-gate enable mutant is caught by `make check-clock-gate`
  (a bound checker, which the sign-off bench cannot hold), and the root tag
  capture mutant is equivalent (design review, Equivalent mutants).
- The flow is not exactly repeatable across machines: rel3 and rel4 ran the
  same stage files at eight threads on two machines and read the same up
  to the repaired global route, then differed from detailed routing on
  (runs/rel4.rst). rel5 repeated scan2's readings up to the repaired global
  route.
- SRAM timing and power rest on typical-only models, so those figures are
  estimates.

`signoff/pending` lists what is open at sign-off, with its figure and
reason.

## Release 1.1

Release 1.1 is the design at commit ee0af86 (RTL of 1711990, as in 1.0) as
built by run rel5. It differs from release 1.0 (commit 7bdafd8, run rel4)
in the flow alone: the scan chains are regrouped by clock leaf after the
tree, which takes the tree stage's hold buffers from 9,465 to 6,104 and
the placed cells from 102,248 to 97,639, and leaves more setup margin
(+5.32 ps against +0.69 ps). `signoff run --release` on rel5's
databases gives SIGNOFF PASS at both levels, the record check among them
(runs release5_a0 and release5_a1, runs/rel5.rst). It contains:

- A0: the RTL, testbench and cases, constraints for `func` and `shift`, the
  flow stages, the sign-off configuration and the documents of this
  repository;
- A1: the two patches in `eco/` (noise reciprocal rounding, sticky overflow
  flag), the A1 ECO stage on A0's final database and its sign-off
  configuration;
- hand-off views of both levels, built by `make views` and not committed:
  GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF per corner
  and SDC per mode (doc/integration.rst, Hand-off views);
- the spare map (doc/spare_map.rst) and the integration notes, both from
  rel5's databases.

Pending and known limits:

- Register skew inside `clk`, 83.5 ps against the plan's 44.4 ps (own
  script, `signoff/pending`). The block is not signed off while it stands.
- A1's sticky flag flop holds by 4.4 ps at SS, so A1 allows `axi_clk` at
  most 4 ps later than `clk` at the pins and 28.6 ps earlier; A0 allows
  14 ps later and 28 ps earlier (integration notes, Clocks, from rel5).
- Static drop is 1.903% and 1.921% against 2%, a small margin for a top
  that changes the bump plan.
- SRAM timing and power rest on typical-only models, so those figures are
  estimates.
- Commits after ee0af86 change the tree stage's balancing (5b3f0ec), add
  the post-route balancing by size (on by default), a report script and
  documents. No `make signoff` at a later commit has run from a clean
  checkout to sign-off (runs rel6, rel6b, rel6c).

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
`signoff run --early` on the placed database. It took 28 min 17 s (run ci21,
9c27d1e) on 15 cores, beside two post-route runs.

`make signoff` rebuilds everything from a clean checkout to GDS, with the
post-route repair stage between routing and the final database, runs
`signoff run` with every check and then the project's own checks on the
final layout: the RTL equivalence of the set-sum change, power feed points
against their generator (both configurations), scan flush on the final
netlist, four-state reset, bin_power's clock gate, SLVT share, floorplan
outline and pin sides, A1 spare mapping, spare groups, M7 bands, clock skew
and scan chains. It then builds A1 on the new A0 database and signs it off
(`make signoff-a1`: patched RTL, its synthesis, the A1 ECO stage and GDS,
`signoff run signoff/prach_detector_a1.toml`, the base-layer XOR and the A1
bench). A failing step does not stop the others, and any failure fails the
target. Run rel5 took 4 h 6 min on eight threads: 2 h 46 min from RTL to
A0's GDS, 21 min of A0 sign-off, 12 min of own checks and 48 min for the
A1 chain with its sign-off. Note that `make -n` runs recipes that call
`$(MAKE)`, `signoff` and `views` among them, for real.

`make views` writes the hand-off views (GDS, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF per corner and the SDC of each mode) of A0 into
`build/views/a0/` and of A1 into `build/views/a1/`, each Liberty corner in a
session of its own and without the clock port's driving cell. Each set
took about 5 minutes with `make -j 2 views` on rel5's databases.
`make spare-map` generates the spare map from the final database and its
A1 map. `make crossing-margins` prints the slack of the paths between the
two clocks at each corner on both levels, from which the integration notes
take the clock offset allowed at the pins, and `make hold-buffer-causes`
counts a database's hold buffers by the kind of pin they pad.

## Layout of the repository

`rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/` case generator and generated cases, `constraints/` SDC by mode,
`flow/` flow configuration and stage scripts, `scripts/` project checks,
`eco/` A1 patches, `signoff/` sign-off configuration, limits and open items,
`doc/` documents, `runs/` run records.
