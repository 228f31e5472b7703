# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel4](runs/rel4.png)

The released layout (run rel4): tone buffer macros as two columns on the
west edge, the transform's bank sets in the centre, the profile macros in
rows on the north and south edges with the noise map between them, and the
reserved M7 bands in yellow over the cells. The picture is made by
`scripts/layout_image.py`.

**Status: not signed off.** One `make signoff` from a clean clone at
commit 7bdafd8 (run rel4) gives SIGNOFF PASS at `prach_detector` with all
27 checks that apply. A1, built on that database in the same run, gives
SIGNOFF PASS at `prach_detector_a1` with all 28, equivalence to its patched
RTL and the frozen checks among them, and its base-layer XOR is empty. The
project's own checks all pass but one: the register skew of
`scripts/check_clock_tree.tcl`, 88.9 ps inside `clk` against the plan's
44.4 ps (5% of the period), which three different attempts have not
reached. It stays in `signoff/pending`, so the block is not signed off.
Release 1.0 is made from this run with that miss listed (see Release 1.0).

## Targets and measured results

A0 is the base revision and A1 the metal-only respin built on A0's final
database. Every figure comes from run rel4 at commit 7bdafd8 unless the
row names another run.

| target | limit | A0 | A1 | run, commit |
|---|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,179 | 2,179 (bench on the patched RTL) | rel4, 7bdafd8 |
| bench runs against the model | all pass | 16 of 16 on RTL; gate-level simulation passes | 16 of 16 on the patched RTL with A1 behaviour, the sticky case among them; gate-level simulation passes | rel4, 7bdafd8 |
| line and branch coverage | 90% | 98.8%, 98.2% | 98.8%, 98.2% on the patched RTL | rel4, 7bdafd8 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 90% (2 survivors, see Open) | 100%, 90% (the same 2 survivors) | rel4, 7bdafd8 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | not run on A1 | rel4, 7bdafd8 |
| cells, `DETECTOR_LANES` = 1 | 88,423 planned (the plan's Size section), at most 100,000 | 88,852 synthesized, 82,364 without buffers and ties; 102,248 placed | no cell added or moved | rel4, 7bdafd8 |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | +0.69 ps (TT +113.7, FF +165.7); rel3 -3.2 ps, rel1 -227.0 ps | +0.70 ps (TT +113.9, FF +165.6) | rel4, 7bdafd8; rel3; rel1 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +10.2, +10.2, +10.0 ps | +3.2, +8.1, +10.0 ps (worst at SS and TT: an overflow count bit into the sticky flag flop) | rel4, 7bdafd8 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port-register skew clk 36.5 ps (limit 44.4), axi_clk 20.1 ps (limit 88.9) | sdc passes; clk 36.5 ps, axi_clk 20.0 ps | rel4, 7bdafd8 |
| clock pin slew at TT | 60 ps | 42.3 ps; rel1 88.2 ps | 42.3 ps | rel4, 7bdafd8 |
| register skew per clock (own script, extracted) | 5% of the period | **clk 88.9 ps (open)**, axi_clk 57.9 ps; SRAM clocks -24.7 to +15.3 ps from the register mean; mean clk insertion 594.9 ps | tree unchanged | rel4, 7bdafd8 |
| static IR drop, bump points | 2% per rail | VDD 1.904%, VSS 1.923%, worst at a register file of bank set B; rel1 10.83%, 15.23% | 1.904%, 1.923% | rel4, 7bdafd8 |
| routing | no overflow, no violation | 0 overflow (13.95% used), 0 router violations, routing check passes | 0 router violations, 59 nets touched | rel4, 7bdafd8 |
| DRC | no class beyond a stock block's | passes (0 judged markers) | passes | rel4, 7bdafd8 |
| LVS, equivalence, crossings | pass | pass | pass | rel4, 7bdafd8 |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 301.6 ps at SS (limit 320) | 0 pins over; worst 301.6 ps | rel4, 7bdafd8 |
| power at TT, workload run | none | 173.7 mW (macros 140.2 mW, estimates) | 173.7 mW | rel4, 7bdafd8 |
| utilization, aspect | 52%, 1.5:1 | 52.0% planned, 50.6% placed; core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | same outline | rel4, 7bdafd8 |
| SLVT share | at most 35% | 8.0% of 102,248 cells | as A0 (no cell resized) | rel4, 7bdafd8 |
| scan | 16 chains within 5% | 16 chains of 669 to 670 flops, 10 lockup latches; shift flush on the final netlist passes | chains unchanged | rel4, 7bdafd8 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 94 complete groups, 188 spare flops, all on ungated leaves; largest gap 24.1 um, every row site within 18.7 um | 21 spares taken | rel4, 7bdafd8 |
| M7 bands | no block wire in the reserved third | 27 bands (33.7% of the core width), no wire in them | `make check-m7` not run on A1; the sign-off routing check passes | rel4, 7bdafd8 |
| A1 changes | at most 30 gates each | | rounding 30 (12 spares, 18 rewired cells), sticky flag 10 (9 spares, 1 rewired cell) | rel4, 7bdafd8 |
| A1 equivalence to the patched RTL | proved | | equiv passes (10,640 register next states, 108 outputs, 2,382 macro inputs); frozen passes (placement, clock tree, base layers; 45 cells with changed inputs, all listed) | rel4, 7bdafd8 |
| A1 base-layer XOR | empty | | 16 layers below V0, no difference (`scripts/check_base_xor.py`) | rel4, 7bdafd8 |

Run records are in `runs/`; `runs/README.rst` has the table of runs, and
`runs/signoff.csv` holds the figures that rel4's `signoff run --record`
wrote for both levels.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model; all RTL units, frozen; the top-level bench,
coverage and mutants in CI; the four-state reset check; floorplan at 52% and
1.5:1 with the outline fixed at freeze; power grid with the drop under 2%
on both rails; placement; scan stitching with its shift check; clock trees
with trunks, SRAM clocks on the register tree, balanced gated groups and
port registers near the mean arrival; global and detailed routing with no
overflow and no router violation; the post-route repair stage in separate
sessions with repair rounds until nothing is missed; setup, hold, slew and
clock slew at every corner in both modes; the final database, netlist and
GDS; `make signoff` from a clean checkout for both levels; the A1 ECO stage
with its spare map, base-layer XOR, sign-off and bench; the hand-off views
of A0 and A1 (`make views`) and the spare map (`make spare-map`), both from
rel4's databases.

Open:
- Register skew inside `clk` (own script): 88.9 ps against 44.4 ps. Leaf
  balancing in the tree stage, balancing on the routed layout and splitting
  mixed tree nets missed it (runs full2, route3, eco3). Sign-off's own
  clock checks (clock slew, port-register skew) pass.
- Scan chains regrouped by clock leaf after the tree take the tree stage's
  hold buffers from 9,465 to 6,104 (run scan2, to global route only). The
  step is in `flow/cts.tcl` behind `SCAN_REORDER`, off until a full run
  shows it at sign-off.
- Mutants: two control mutants of `bin_power` survive the sign-off mutant
  run. The clock-gate enable mutant is caught by `make check-clock-gate`
  (a bound checker, which the sign-off bench cannot hold), and the root tag
  capture mutant is equivalent (design review, Equivalent mutants).
- The detailed route is not exactly repeatable across machines: rel3 and
  rel4 ran the same stage files at eight threads on two machines and read
  the same up to the repaired global route, then differed from detailed
  routing on (runs/rel4.rst).
- SRAM timing and power rest on typical-only models, so those figures are
  estimates.

`signoff/pending` lists what is open at sign-off, with its figure and
reason.

## Release 1.0

Release 1.0 is the design at commit 7bdafd8 (RTL of 1711990) as built by
run rel4. `signoff run --release` on rel4's databases gives SIGNOFF PASS at
both levels, the record check among them (runs release_a0 and release_a1,
runs/rel4.rst). It contains:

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
  rel4's databases.

Pending and known limits:

- Register skew inside `clk`, 88.9 ps against the plan's 44.4 ps (own
  script, `signoff/pending`). The block is not signed off while it stands.
- A1's sticky flag flop holds by 3.2 ps at SS, so A1 allows `axi_clk` at
  most 3 ps later than `clk` at the pins (A0: 10 ps), and both levels at
  most 20 ps earlier (doc/integration.rst, Clocks).
- Static drop is 1.904% and 1.923% against 2%, a small margin for a top
  that changes the bump plan.
- SRAM timing and power rest on typical-only models, so those figures are
  estimates.
- Commits after 7bdafd8 add report scripts, the scan reordering step (off
  by default) and documents. No `make signoff` has run at a later commit.
  The tree stage at ff8825c, run on rel4's scan database, read the same
  slacks and hold buffers as rel4, with 3 more cells mirrored in its last
  legalization (runs/rel4.rst).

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
`signoff run --early` on the placed database. It took 24 min 38 s (run ci19,
032003c) on 15 cores, beside a sign-off run.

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
target. Run rel4 took 4 h 6 min on eight threads: 2 h 47 min from RTL to
A0's GDS, 22 min of A0 sign-off, 14 min of own checks and 43 min for the
A1 chain with its sign-off. Note that `make -n` runs recipes that call
`$(MAKE)`, `signoff` and `views` among them, for real.

`make views` writes the hand-off views (GDS, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF per corner and the SDC of each mode) of A0 into
`build/views/a0/` and of A1 into `build/views/a1/`, each Liberty corner in a
session of its own and without the clock port's driving cell. Each set
took about 5 minutes with `make -j 2 views-set` on rel4's databases.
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
