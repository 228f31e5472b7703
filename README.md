# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel11](runs/rel11.png)

The layout of run rel11: tone buffer macros as two columns on the
west edge, the transform's bank sets in the centre, the profile macros in
rows on the north and south edges with the noise map between them, and the
reserved M7 bands in yellow over the cells. The picture is made by
`scripts/layout_image.py`.

**Status: not signed off.** The RTL changed after release 1.1 in four
ways that the requirements ask for. The correlator now takes the TS 38.211
preamble (its reference is the DFT of the standard's root sequence, and
window `v` starts where cyclic shift `v ncs` lands), each window begins
with a guard of up to three delays, a window whose peak is a lobe of a
larger peak within five bins in another window is not reported (for `ncs`
1 to 8, whose guards are shorter than the lobes), so that a preamble is
reported once, and the input readies fall in the cycle before the logic
behind them is reset. The bench passes all twelve runs on the current RTL;
its run `nr_standard` fails on the RTL before the lobe rule (171ea4e), and
`nr_standard` and `reset_edges` fail on the release 1.1 RTL.

Run rel11 laid out these four changes (RTL ff81a38, flow 59495a7) to a
final layout with 0 overflow and 0 router violations. Its A0 sign-off
passed 25 checks, crossings among them, and missed two: slack is open at
-28.63 ps at SS on four endpoints, first-stage adds of the radix-4
butterfly that synthesis mapped as ripples of 21 cells, and the gate-level
simulation failed from random and all-ones starts, because the lobe rule's
window in `cfar_detector` kept flags without a reset. Of the project's own
checks the register skew inside `clk` read 46.7 ps against 44.4 ps and the
A1 spare map 41 gates against 30; the others passed (runs/rel11.rst).

The current RTL (dfab8e5) goes three steps past rel11 and has no final
layout yet:
- the lobe rule's flags are cleared at every pass start (8e0bf02; all
  twelve runs pass from every start on a synthesized netlist, run
  gatesim14);
- every butterfly add and the noise floor total is a Sklansky adder whose
  joins sit in a hierarchy that synthesis keeps (07bf5ff), which takes the
  first-stage adds from 23 cells and 126.0 ps of wire-free slack to 11
  cells and 457.6 ps, for 61 um2 over rel11's cell area (runs/adders1.rst;
  kept nets alone, run rel16, still rippled);
- `reciprocal` keeps a rounding tap (`load & normalized`) for each low
  dividend bit, so that the A1 rounding patch needs no spare input on
  `load`, whose slew broke the limit in an A1 trial on rel11
  (runs/a1map1.rst).

The adders and the taps change no function: `make check-rtl-equiv` proves
the butterfly, the noise estimator and the reciprocal equal to their
versions at ff81a38.

Run rel17 (`make signoff` at dfab8e5, 12 threads) lays out the current RTL
and was in its post-route stage when this status was written. After
placement the butterfly has +318 ps and more (rel11 +2.7 ps), but from the
tree stage on the worst endpoint is the combiner's metric sum, whose final
add sits behind four carry-save levels in one cycle (-35.9 ps after the
global route's repair). The routed layout has 0 router violations and
reads -26.08 ps of setup (TNS -247 ps, rel11 -950 ps) and -15.82 ps of
hold before the post-route repair, and 2.09 ns of slew on the one TIELO
net, through which the kept joins read their constant bits. Later runs
give each tie load its own cell (5c59ab6); rel17 needs a post-route ECO
for it (runs/rel17.rst). No release has been made since release 1.1
(run rel5), so it is still the latest release. Its RTL does not detect
standard preambles and takes a transfer at the edge at which a reset acts.

## Targets and measured results

A0 is the base revision and A1 the metal-only respin built on A0's final
database. Layout figures come from run rel11 (RTL ff81a38, flow 59495a7),
the last run with a final layout, and bench figures from the current RTL
(rel11's with the flags fix of 8e0bf02, at 6caed7b), unless the row names another run. rel11 has no A1, so the A1
column gives the patched RTL's bench and otherwise points to rel9
(runs/rel9.rst), the last A1 layout, of older RTL.

| target | limit | A0 | A1 | run, commit |
|---|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,180: the mean spacing of the last ten root completions of the bench's workload case, which start from a partly filled pipeline (a steady state of back-to-back occasions is not measured) | 2,180 (bench on the patched RTL) | bench_rtl5 at 6caed7b; rel11 |
| bench runs against the model | all pass | 12 of 12 runs (16 items) on the current RTL; **gate-level simulation of rel11 fails 12 of 24 items (open)**, from random and all-ones starts, fixed in the RTL by 8e0bf02 | 12 of 12 runs on the patched RTL of ff81a38 | bench_rtl5 at 6caed7b; rel11 |
| line and branch coverage | 90% | 99.07%, 98.41% | not run on A1 | rel11 |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 95% on rel11's RTL; 100%, 95% on the current RTL and bench | not run on A1 | rel11; mut6 (48 of 50) at 1953c76; ci30; mut7 at de8c2d2 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | not run on A1 | rel11 |
| cells, `DETECTOR_LANES` = 1 | 88,423 planned (the plan's Size section), at most 100,000 | 93,632 synthesized, 86,826 logic cells; 102,072 placed | not built | rel11 |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | **-28.63 ps (open)**, 4 endpoints, TNS -48.2 ps; TT +112.9, FF +163.2 | not built; rel9 -15.69 ps | rel11 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +10.2, +12.4, +10.0 ps | not built | rel11 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port-register skew 40.3 ps (clocks check passes) | not built | rel11 |
| clock pin slew at TT | 60 ps | 53.3 ps | not built | rel11 |
| register skew per clock (own script, extracted) | 5% of the period | **clk 46.7 ps (open)**, axi_clk 24.6 ps; SRAM clocks -21.9 to +23.9 ps from the register mean. Best: 38.4 ps on rel6c's final layout (release 1.1 RTL); rel9 61.6 ps | not built | rel11; rel6c |
| static IR drop, bump points | 2% per rail | 1.931% worst rail (13.5 mV) | not built | rel11 |
| routing | no overflow, no violation | 0 overflow, 0 router violations after routing and after every post-route route; routing check passes | not built | rel11 |
| DRC | no class beyond a stock block's | passes (0 judged markers) | not built | rel11 |
| LVS, equivalence | pass | pass | not built | rel11 |
| crossings | pass | passes, the reset rule of the gated readies among its items | not built; the A1 patches do not touch the synchronizers | rel11 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes | not built | rel11 |
| power at TT, workload run | none | 175.7 mW (macros 140.2 mW, estimates) | not built | rel11 |
| utilization, aspect | 52%, 1.5:1 | 53.7% planned from the synthesized areas, 50.9% placed (own script), 51.4% (sign-off); core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | same outline | rel11 |
| SLVT share | at most 35% | 7.6% of 102,072 cells | not built | rel11 |
| scan | 16 chains within 5% | 16 chains of 719 to 720 flops, regrouped by clock leaf, 12 lockup latches; shift flush on the final netlist passes | not built | rel11 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 94 complete groups, 188 spare flops; largest gap 24.3 um, every row site within 18.8 um | not built | rel11 |
| M7 bands | no block wire in the reserved third | 27 bands (33.7% of the core width), no wire in them | not built | rel11 |
| A1 changes | at most 30 gates each | | **rounding 41 (12 spares and 29 rewired cells) in rel11's run (open)**; the current map gives 30 on rel11's database, whose A1 trial broke the slew limit on `load` (0.55 ns against 0.32 ns), and 30 on rel17's placed database with the rounding taps and no spare on `load`; sticky flag 10; rel9 30 and 10 | rel11 (`make check-final-a1-map`); a1trial11; rel17 placement |
| A1 equivalence to the patched RTL | proved | | not built on rel11; passed on rel9 | rel9 |
| A1 base-layer XOR | empty | | not built on rel11; empty on rel9 | rel9 |

Run records are in `runs/` (the latest in runs/rel11.rst);
`runs/README.rst` has the table of runs, and `runs/signoff.csv` holds the
figures that rel11's `signoff run --record` wrote.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model; the RTL with standard preambles, window
guards, the lobe rule and reset-gated readies, the flags fix, the prefix
adders and the rounding taps (the last two proven equal in function to
rel11's units); the top-level bench (twelve
runs, the standard-preamble, lobe-rule and reset-edge occasions among
them), coverage and mutants in CI; the four-state reset check; floorplan
at 52% and 1.5:1 with the outline fixed at freeze; power grid with the
drop under 2%; placement; scan stitching with its shift check, chains
regrouped by clock leaf after the tree; clock trees with trunks, SRAM
clocks on the register tree and port registers at the mean arrival,
balanced by size after routing and padded where the route left a port
group early; global and detailed routing with no overflow and no router
violation; the post-route repair stage (rel11); hold, slew and clock slew
at every corner in both modes; the final database, netlist and GDS of
rel11; its crossings, DRC, LVS, equivalence and IR checks; the layout
picture from rel11's final database.

Open:
- The current RTL (dfab8e5) has no final layout, so there is no A0
  sign-off, A1, own check or view of it. Run rel17 lays it out (see
  Status); its post-route stage, sign-off, own checks and A1 are still to
  come, and its TIELO net breaks the slew limit until an ECO splits it.
  The hand-off views
  (`make views`), the spare map and the integration notes' figures (pins,
  clock offsets, drop, view arcs) are still those of rel5, release 1.1.
- Gate-level simulation of rel11 fails from random and all-ones starts
  (12 of 24 items), the lobe rule's flags without a reset. Fixed in the
  RTL by 8e0bf02: on a synthesized netlist of that commit all twelve runs
  pass from every start (run gatesim14); no layout of the fix has been
  simulated.
- Setup at SS: -28.63 ps on rel11, four endpoints, the butterfly's
  first-stage adds mapped as ripples of 21 cells (and
  `u_noise_estimator.floor_total[33]`, -11.08 ps). Prefix adders whose
  whole level words were kept closed them at placement (rel13) but put the
  planned utilization at 54.2%, over the floorplan check's bound; with
  only the join nets kept (rel16) the mapper still built ripples. The joins
  in kept modules of 07bf5ff keep the structure in synthesis (planned
  utilization 53.8%, CI run ci30) and gave the butterfly +318 ps and more
  at rel17's placement. The worst path is now the combiner's metric sum
  (-35.9 ps after rel17's global-route repair). More prefix adders help
  it in synthesis only together with the combiner's products and the bin
  power totals, which would put the planned utilization at 54.1%, over the
  bound (runs/adders1.rst).
- A1: in its own run rel11 mapped the rounding patch to 41 gates against
  30, because repair had buffered the reciprocal's hold net into copies
  that also feed `remainder[15:13]`. The map now takes each bit alone when
  the hold plan costs more, 30 gates on rel11's database, but in an A1
  trial on rel11 that broke the slew limit on the reciprocal's `load` net
  (0.55 ns at SS against 0.32 ns), where seven spare AO22 inputs hung. The
  rounding taps of dfab8e5 take every spare off `load`: on rel17's placed
  database the map takes ten taps and five nets of the divisor's mux, 30
  gates (scripts/a1_map.tcl of 408b3e5). A1's sign-off, base-layer XOR and
  equivalence on the current RTL are open.
- The rounding taps are 15 gates whose outputs A0 does not read, kept for
  A1 as the spares are. A mutant on their line cannot be caught by the
  bench on either RTL, since A1's patch reads `normalized` itself; only the
  A1 netlist uses them, in its gate-level simulation.
- The post-route stage's hold-buffer removal stopped the incremental global
  route with GRT-0703 on rel11; the round now runs again without it. The
  cause inside the router was not found.
- Register skew inside `clk` (own script): 46.7 ps on rel11 against
  44.4 ps. Five attempts: leaf balancing in the tree stage, balancing on
  the routed layout, splitting mixed tree nets (runs full2, route3, eco3),
  the corrected group and leaf balancing (tree6, 75.0 ps routed) and the
  post-route balancing by size (`ECO_CLOCK_BALANCE`, on by default),
  which read 38.4 ps on rel6c's final layout (release 1.1 RTL), 61.6 ps on
  rel9 and 46.7 ps on rel11. The item stays in `signoff/pending` with
  rel6c's best figure.
- Standard preambles: a preamble without delay reads timing offset 1 when
  its landing position lies within a few hundredths of a bin of the middle
  between two bins, as the noise decides between them (1 of 300 random
  occasions of the `nr_standard` scenario in the model; the bench's
  occasions without delay lie 0.15 bins or more from it). The guards and
  the lobe rule hold a preamble's lobes to about three delays, which
  suffices at the scenario's level (300 per tone, noise 50, threshold
  4000). The transform has no taper, so a stronger preamble shows
  sidelobes above the threshold further out and is still reported twice
  where windows have the full guard: in a sweep of the reference model
  with 12 random occasions per setting, at 600 per tone `ncs` 10 and 13
  gave a second word in 2 of 12 occasions each and `ncs` 15 in 1, and at
  2,000 per tone `ncs` 10 in 8 of 12; `ncs` 1 to 8 gave one word in all
  160 occasions at 300, 600 and 2,000 per tone. The sweep script is not
  part of the repository.
- Of two preambles in neighbouring windows whose peaks lie within five
  bins (`ncs` 1 to 8), only one is reported, usually the stronger; at
  `ncs` 1 the bin between them can decide for the weaker (plan, Metric,
  detection and peak).
- The detection list is in the order of the windows along the profile
  (window 0, then `n_per - 1` down to 1), which decides which detections
  are dropped when more than 16 windows detect.
- Bench: its valid-low checks from `E+3` behave the same on the old and the
  new RTL; beats taken during the reset traffic of `reset_edges` are not
  checked against the model; `floors` reaches every leading-one position
  with its seed but misses one on 9 of 40 other seeds; A1 does not run
  `reset_edges`, to stay within twelve runs.
- Mutants: the sign-off mutant runs mut6 and rel11 caught 48 of 50; the
  survivors are the guard constant of `bin_power` for `ncs` 3 to 5 and the
  root tag capture, both equivalent (design review, Equivalent mutants).
  With the prefix adders the draw changes: CI run ci30 left mutant 4 (a
  propagate of the floor adder stuck at 1) and mutant 108 (`bin_power`'s
  last drain word, equivalent). The `floors` case now reaches floor totals
  around 2^27 and a carry through bits 16 to 23 of that adder, and catches
  mutant 4 (de8c2d2); the same draw then catches 30 of 30 and 19 of 20.
  Other single propagates of the floor adder may need their own carries.
  In a hand-mutated copy of the lobe rule, every stuck-at-0 compare is
  caught, but the earlier side's `>=` made `>` survives at distances 2 to
  5 (no natural tie was found there) and a search flag stuck at 1 at eight
  of ten distances; the sign-off run drew none of these.
- The throughput figure is the workload case's mean from a partly filled
  pipeline; a steady state of back-to-back occasions is not measured.
- The flow is not exactly repeatable across machines: rel3 and rel4 ran the
  same stage files at eight threads on two machines and read the same up
  to the repaired global route, then differed from detailed routing on
  (runs/rel4.rst). rel9 ran at 12 threads.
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
- Its RTL does not detect standard TS 38.211 preambles (the reference and
  the windows followed the specification's former convention), and its
  input readies can take a transfer at the edge at which a reset acts.
  Both are fixed in the current RTL (see Status), which has no release.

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
`signoff run --early` on the placed database. It took 28 min 27 s (run
ci30, dfab8e5) on 15 cores, beside a placement at 12 threads, and 41 min
37 s at 5c59ab6 (run ci32) beside a post-route stage at 12 threads.

`make signoff` rebuilds everything from a clean checkout to GDS, with the
post-route repair stage between routing and the final database, runs
`signoff run` with every check and then the project's own checks on the
final layout: the RTL equivalence of the set-sum change, the prefix
adders and the rounding taps, power feed points against their generator
(both configurations), scan flush on the final
netlist, four-state reset, bin_power's clock gate, SLVT share, floorplan
outline and pin sides, A1 spare mapping, spare groups, M7 bands, clock skew
and scan chains. It then builds A1 on the new A0 database and signs it off
(`make signoff-a1`: patched RTL, its synthesis, the A1 ECO stage and GDS,
`signoff run signoff/prach_detector_a1.toml`, the base-layer XOR and the A1
bench). A failing step does not stop the others, and any failure fails the
target. Run rel5 took 4 h 6 min on eight threads: 2 h 46 min from RTL to
A0's GDS, 21 min of A0 sign-off, 12 min of own checks and 48 min for the
A1 chain with its sign-off. Run rel9 took 4 h 1 min from RTL to A0's GDS
on 12 threads; its A0 sign-off (16 min), own checks and A1 chain then ran
side by side, started by hand from the same clone, after `make signoff`
was stopped at the A0 sign-off to save time. Note that `make -n` runs recipes that call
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
