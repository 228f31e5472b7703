# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel1](runs/rel1.png)

The routed design (run rel1): tone buffer macros as two columns on the west
edge, the transform's bank sets in the centre, the profile macros in rows on
the north and south edges with the noise map between them, and the reserved
M7 bands in yellow over the cells.

**Status: not signed off.** The RTL is frozen at commit 787e26e and passes
its bench, coverage and mutant checks. The whole flow runs from a clean
checkout to a routed GDS with `make signoff` (run rel1), and the sign-off
command has judged every check of that layout. Function, equivalence,
crossings, structure, placement, routing, LVS, power and the grid pass. Open
are static IR drop (15.2% against 2%), timing (setup -227 ps, hold -14 ps),
DRC markers in the power grid's vias, slew on 23 pins, clock slew on two
pins and the clock skew target of the project's own script. Each stands in
`signoff/pending` with its figure and cause. In the recorded run on that
layout (rec1) every failing check was a listed one, except the record row,
which that run made stale by writing `runs/signoff.csv`; the row is gone.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,179 | rel1, c626b96 |
| bench runs against the model | all pass | 16 of 16 on RTL; gatesim passes on both netlists | rel1, c626b96 |
| line and branch coverage | 90% | 98.8%, 98.2% | mut3, 768054f; passes in rel1 and ci9 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 85% (3 survivors) | mut3, 768054f; passes in rel1 and ci9 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | rel1, c626b96 |
| cells, `DETECTOR_LANES` = 1 (kept) | about 50,000, at most 100,000 | 88,423 synthesized | rel1, c626b96 |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | -227.0 ps, 166 endpoints (AXI4-Lite read path) | rel1, c626b96 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | -14.0 ps at SS (16 scan inputs), -7.0 ps at FF | rel1, c626b96 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc and port skew pass | rec1, 762ea1d on rel1's layout |
| clock pin slew at TT | 60 ps | 88.2 ps on 2 of 10,695 pins | rel1, c626b96 |
| register skew per clock (own script, extracted) | 5% of the period | clk 97.0 ps, axi_clk 52.5 ps; SRAM clocks -58.2 to +26.3 ps from the register mean | rel1, c626b96 |
| static IR drop, bump points | 2% per rail | VDD 10.83%, VSS 15.23% | rel1, c626b96 |
| routing | no overflow, no violation | 0 overflow (14.35% used), 0 router violations, routing check passes | rel1, c626b96 |
| DRC | no class beyond a stock block's | M6.W.2 (205) and V7.M7.EN.1 (50), all in the grid's vias | rel1, c626b96 |
| LVS, equivalence, crossings | pass | pass | rel1, c626b96 |
| power at TT, workload run | none | 174.9 mW | rel1, c626b96 |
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
`eco/` and mapped to named spares (`make a1-map`).

Open:
- Static IR drop is 15.2% on VSS and 10.8% on VDD against 2%. A trial with
  M9 straps of 4 um every 10.8 um read 6.0% and 4.9%, so the upper grid and
  the register files' connection need a redesign.
- DRC: the stacked vias from M5 to M8 take the full 1.6 um width of the M8
  strap, which breaks the M6 maximum width (205 markers) and the V7
  enclosure (50).
- Setup: the AXI4-Lite read path from `s_axil_araddr` through the
  context-table read mux misses by up to 217 ps after hold buffers were put
  on the address inputs, and `set_valid` into the noise set sums by 53 ps.
  Hold repair at global route takes setup from -63 ps to -124 ps.
- Slew on 23 pins at SS and clock slew on two pins; no repair runs after
  detailed routing yet.
- Clock skew inside the `clk` tree is 97 ps on the extracted layout against
  the 44 ps that the project's script holds it to.
- The cell count is 88,423 against the planned 50,000.
- Three mutants survive (run mut3): the N2 pass in `cfar_detector` read at
  half rate (only the timing changes, within the specified budget), the
  bin_power clock gate enable (no input can make it differ), and the
  end-word test of bin_power's root tag capture (the tag is constant within
  a stream). No test at the ports tells them apart.
- The A1 ECO has run on rel1's database only (run a1eco1); A1 timing and its
  other sign-off checks have not been run.
- Not built yet: the hand-off views (LEF, Liberty) for the top.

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
`signoff run --early` on the placed database. It took 20 min 29 s (run ci10)
on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS, runs
`signoff run` with every check and then the project's own checks on the
final layout: power feed points against their generator, scan flush on the
final netlist, four-state reset, SLVT share, floorplan and pin sides, A1
spare mapping, spare groups, M7 bands, clock skew and scan chains. It took
2 hours 12 minutes on eight threads (run rel1).

`make views` writes the hand-off views of the final database (GDS, LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode)
into `build/views/a0/`, and `make spare-map` generates the spare map from the
final database and its A1 map. Both were run on rel1's database, the views in
3 minutes with `make -j 4`.

`make a1` builds the A1 revision from A0's final database into
`build/flow_a1` (about 24 minutes on four threads, run a1eco1), and
`make check-a1-xor` compares its layers below V0 with A0's GDS. `make signoff`
does not include them yet.

## Layout of the repository

`rtl/` RTL, `tb/` testbench and macro models, `model/` reference model,
`tests/` case generator and generated cases, `constraints/` SDC by mode,
`flow/` flow configuration and stage scripts, `scripts/` project checks,
`eco/` A1 patches, `signoff/` sign-off configuration, limits and open items,
`doc/` documents, `runs/` run records.
