# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel2](runs/rel2.png)

The routed design (run rel2, final database without the post-route stage):
tone buffer macros as two columns on the west edge, the transform's bank
sets in the centre, the profile macros in rows on the north and south edges
with the noise map between them, and the reserved M7 bands in yellow over
the cells. The picture is made by `scripts/layout_image.py`.

**Status: not signed off; release 1.0 is not made.** The release run rel2
(a clean `make signoff` with `--record`) routed clean, but its post-route
stage stopped twice on router violations that neither a route of every net
nor a new global route removed (runs/rel2.rst), so `runs/signoff.csv` was
not written. Its routed layout was signed off without post-route repair
(run rel2r): 24 checks pass, routing, DRC and the clock checks among them.
Open are setup (-34.1 ps at SS, 14 endpoints), hold (-20.7 ps, no
post-route repair), slew on 17 pins (324 ps against 320 ps, same cause),
static IR (VDD 2.016%, VSS 2.001%) and the register skew of the project's
own script (111.3 ps against 44.4 ps). Fixes found this session and shown
on earlier layouts: the flow now measures port budgets with its parasitics,
which took the tready port paths from -67.6 ps to meeting; a sizing-only
setup repair closed rel2's routed setup in a trial; eight M5 strap pairs
over the register files brought the drop under 2% in a trial (run ir4); and
the A1 rounding change, mapped anew, meets setup and slew (run a1eco3).
A1 built on rel2r's database is OPEN with 25 checks passing and only A0's
misses open.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,179 | rel1, c626b96 |
| bench runs against the model | all pass | 16 of 16 on RTL; gatesim passes on both netlists | rel2r, b55eaa4 |
| line and branch coverage | 90% | 98.8%, 98.2% | rel2r, b55eaa4 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 90% (2 survivors) | rel2r, b55eaa4 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | rel1, c626b96 |
| cells, `DETECTOR_LANES` = 1 (kept) | 88,308 planned (the plan's Size section), at most 100,000 | 88,423 synthesized; 88,308 after the read-path and set-sum changes | rel1, c626b96; signoff size check at 46c8c4e |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | -34.1 ps, 14 endpoints, TNS -0.18 ns (from `report_index` through a six-buffer chain); full3so -67.6 ps; rel1 -227.0 ps | rel2r, b55eaa4 (flow of 420d5c8); full3so |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | -20.7 ps at SS, -16.0 at TT, -15.0 at FF, with no post-route repair; full3so -7.6 ps with it | rel2r, b55eaa4 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port-register skew 41.1 ps (limit 44.4 ps) | rel2r, b55eaa4 |
| clock pin slew at TT | 60 ps | 46.0 ps; rel1 88.2 ps | rel2r, b55eaa4 |
| register skew per clock (own script, extracted) | 5% of the period | clk 111.3 ps, axi_clk 41.9 ps; SRAM clocks -23.4 to +18.5 ps from the register mean; mean clk insertion 597.4 ps; full3so 116.2 ps | rel2r, b55eaa4 |
| static IR drop, bump points | 2% per rail | VDD 2.016%, VSS 2.001%, worst at a register file of bank set B; 1.98% and 1.996% with eight strap pairs over the register files (ir4, trial on full3's layout); rel1 10.83%, 15.23% | rel2r, b55eaa4; ir4 |
| routing | no overflow, no violation | 0 overflow (13.98% used), 0 router violations, routing check passes; the post-route stage's routes stopped at 16 and 93 | rel2r, b55eaa4; rel2 |
| DRC | no class beyond a stock block's | passes | rel2r, b55eaa4 |
| LVS, equivalence, crossings | pass | pass | rel2r, b55eaa4 |
| slew, capacitance, fanout | Liberty and SDC limits | 17 pins over at SS (324.3 ps against 320 ps), no post-route repair; full3so passes with it | rel2r, b55eaa4; full3so |
| power at TT, workload run | none | 173.7 mW (macros 140.2 mW) | rel2r, b55eaa4 |
| utilization, aspect | 52%, 1.5:1 | 52.0% planned, core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | rel1, c626b96 |
| SLVT share | at most 35% | 8.1% of 101,231 cells | rel2r, b55eaa4 |
| scan | 16 chains within 5% | 16 chains of 669 to 670 flops, 10 lockup latches; shift flush on the final netlist passes | rel2r, b55eaa4 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 94 complete groups, 188 spare flops, all on ungated leaves; rel1: largest gap 24.1 um, every row site within 18.7 um | rel2r, b55eaa4; rel1, c626b96 |
| M7 bands | no block wire in the reserved third | 27 bands (33.2% of the width), no wire in them | rel2r, b55eaa4 |
| A1 changes | at most 30 gates each | rounding 30 (12 spares, 18 rewired cells, no spare on the load net), sticky flag 10 | rel2r A1, b55eaa4 (map of 1c09700); a1eco3 |
| A1 timing and electrical | as A0 | A1 sign-off OPEN, 25 checks pass; open items are A0's (setup -34.0 ps, hold -20.7 ps, 16 slew pins, drop); through the changed cells +62.3 ps and 0.15 ns slew on full3's database | rel2r A1, b55eaa4; a1eco3 |
| A1 equivalence to the patched RTL | proved | equiv passes; frozen passes (45 cells with changed inputs, 57 nets touched); A1 bench 16 of 16 | rel2r A1, b55eaa4 |
| A1 base-layer XOR | empty | 16 layers below V0, no difference | rel2r A1, b55eaa4 |

Run records are in `runs/`; `runs/README.rst` has the table of runs.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model; all RTL units, frozen; the top-level bench,
coverage and mutants in CI; the four-state reset check; floorplan at 52% and
1.5:1 from the measured areas; power grid; placement; scan stitching with
its shift check; clock trees with trunks, SRAM clocks on the register tree,
balanced gated groups and port registers near the mean arrival (port skew
passes); global and detailed routing with no overflow and no router
violation (rel2); the final database, netlist and GDS; `make signoff`
with the sign-off command, the project's own checks and the A1 steps, which
runs from a clean checkout up to the post-route stage (see Open); the A1 patches drafted in
`eco/` and mapped to named spares (`make a1-map`); the outline fixed at
freeze and held by the floorplan check; the A1 ECO stage (`make a1`) with
its base-layer XOR, its sign-off and bench; the hand-off views of A0 and
A1 (`make views`, built on rel2r's databases) and the spare map (`make
spare-map`, from rel2r's final database).

Open:
- Post-route stage: its detailed routes in rel2 stopped at 16 and then 93
  violations, each time after the router had failed once on a pin without
  access point (DRT-1231) in the same session, and a route of every net,
  also from a new global route, did not clear them. Next: route the stage's
  edits in a new OpenROAD session, and find why those flop pins lose their
  access points. Until then no layout has both the post-route repair and a
  clean route.
- Setup at SS (rel2r): -34.1 ps, mostly from `u_cfar_detector.report_index`
  through a chain of six BUFx16f buffers that the placement repair built.
  A sizing-only `repair_timing` on the routed database closed all 28
  endpoints in a trial; it is not yet a step of the post-route stage.
- Hold and slew (rel2r): -20.7 ps and 17 pins just over 320 ps, both left
  for the post-route stage, which did not finish.
- Static IR: VDD 2.016%, VSS 2.001% at the register files of bank set B.
  Eight M5 strap pairs per band pitch over the register files read 1.98%
  and 1.996% in a trial (ir4); the grid change needs a placement check
  for routing over the bank sets.
- Clock trees: register skew 116.2 ps against 44.4 ps (full3so), insertion
  near 600 ps against about 330 ps; three balancing approaches (tree stage,
  routed layout, split mixed nets) did not bring it down, and post-route
  balancing is taken out.
- A1: on rel2r's database its sign-off is OPEN with 25 checks passing,
  equivalence, frozen checks, DRC, LVS and the base-layer XOR among them;
  its open items are A0's. A1 has no row in `runs/signoff.csv`.
- Mutants: two survive the sign-off mutant run (mut4). The bin_power
  clock-gate enable is caught by `make check-clock-gate` (a bound checker,
  which the sign-off bench cannot hold), not by the sign-off run, and the
  end-word test of bin_power's root tag capture is equivalent (design
  review).
- `runs/signoff.csv` still holds rel1's figures; release 1.0 is not made.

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
`signoff run --early` on the placed database. It took 23 min 27 s (run ci18,
7bdafd8) on 15 cores, beside a flow run.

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
target. The flow took about two hours to a routed and extracted database
on eight threads (run full3's stages added up), and the A1 chain about an
hour on four (run a1eco2). Note that `make -n` runs recipes that call
`$(MAKE)`, `signoff` and `views` among them, for real.

`make views` writes the hand-off views (GDS, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF per corner and the SDC of each mode) of A0 into
`build/views/a0/` and of A1 into `build/views/a1/`, each Liberty corner in a
session of its own and without the clock port's driving cell. It took 12
minutes 37 seconds with `make -j 2` on route3's database and its A1 (run
a1eco2). `make spare-map` generates the spare map from the final database
and its A1 map.

## Layout of the repository

`rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/` case generator and generated cases, `constraints/` SDC by mode,
`flow/` flow configuration and stage scripts, `scripts/` project checks,
`eco/` A1 patches, `signoff/` sign-off configuration, limits and open items,
`doc/` documents, `runs/` run records.
