# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel9](runs/rel9.png)

The layout of run rel9: tone buffer macros as two columns on the
west edge, the transform's bank sets in the centre, the profile macros in
rows on the north and south edges with the noise map between them, and the
reserved M7 bands in yellow over the cells. The picture is made by
`scripts/layout_image.py`.

**Status: not signed off.** The RTL changed after release 1.1 in four
ways that the requirements ask for. The correlator now takes the TS 38.211
preamble (its reference is the DFT of the standard's root sequence, and
window `v` starts where cyclic shift `v ncs` lands), each window begins
with a guard of up to three delays, a window whose peak is a lobe of a
larger peak within five bins in another window is not reported (commit
ff81a38, for `ncs` 1 to 8, whose guards are shorter than the lobes), so
that a preamble is reported once, and the input readies fall in the cycle
before the logic behind them is reset. The butterfly's partial sums were
also restructured for timing (ff81a38). The bench passes all twelve runs
on the current RTL, its runs `nr_standard` and `reset_edges` fail on the
release 1.1 RTL, and `nr_standard` fails on the RTL before the lobe rule
(171ea4e).

Two runs have laid out this RTL. Run rel9 (`make signoff` at commit
2a60ffe) laid out the first two changes with a first version of the third,
whose readies took their reset from the first stage of each reset
synchronizer. Its A0 sign-off passed 25 checks and failed crossings (that
first stage may be metastable and must feed only the second) and slack
(setup -17.52 ps at SS, `m_axis_result_tready` to
`u_result_egress.result_tdata[59]`, through a hold buffer that the
post-route stage now removes when hold allows). A1 on rel9 failed the same
two checks and passed the other 26. Of the project's own checks the
register skew inside `clk` read 61.6 ps against 44.4 ps. The figures in
the table below are rel9's.

Run rel10 laid out the current RTL (readies ANDed with the synchronized
reset, commit 05bf487) and routed it with no overflow and no router
violation, but it has no final layout. Synthesis mapped the radix-4
butterfly's adders 24 cells deep where rel9 had 20, and the routed layout
missed setup by 112 ps at SS on their partial sums. The post-route stage
stopped in its second repair round (GRT-0116, congestion in its
incremental global route) at -87.5 ps predicted. On rel10's routed
database the sign-off crossing check passes, the reset rule of the gated
readies among its items. rel10 had no A0 or A1 sign-off, own checks or views
(runs/rel10.rst).

No release has been made since release 1.1 (run rel5), so it is still the
latest release. Its RTL does not detect standard preambles and takes a
transfer at the edge at which a reset acts. The next steps are margin in
the butterfly's adders in the RTL and a way to move early port-register
groups after routing, then `make signoff` at the current commit. The
post-route stage now lets local congestion in its incremental global route
through to the detailed route (commit d87ab83), which ended with 0
violations in a trial on rel10's database but has not run in a full flow.

## Targets and measured results

A0 is the base revision and A1 the metal-only respin built on A0's final
database. Layout figures come from run rel9 at commit 2a60ffe (readies
reset from the first synchronizer stage), the last run with a final
layout, and bench figures from the current RTL, unless the row names
another run. Run rel10 (current RTL) adds its routed figures where it
has them.

| target | limit | A0 | A1 | run, commit |
|---|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,179: the mean spacing of the last ten root completions of the bench's workload case, which start from a partly filled pipeline (a steady state of back-to-back occasions is not measured) | 2,179 (bench on the patched RTL) | rel9, 2a60ffe |
| bench runs against the model | all pass | 12 of 12 runs (16 items) on the current RTL, `nr_standard` and `reset_edges` among them; gate-level simulation of rel9 passes (24 items) | 12 of 12 runs on the patched RTL (`sticky` and `nr_standard` among them) | rtlchk2 at 05bf487; rel9; a1bench3 at 086382e |
| line and branch coverage | 90% | 99.10%, 98.36% | 99.10%, 98.37% on the patched RTL | mut4, 2a60ffe; rel9 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 90% (the 2 bin_power survivors, see Open) | 100%, 90% | mut4, 2a60ffe; rel9 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | not run on A1 | rel9 |
| cells, `DETECTOR_LANES` = 1 | 88,423 planned (the plan's Size section), at most 100,000 | 89,724 synthesized, 83,112 logic cells; 97,367 placed | no cell added or moved | rel9 |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | **-17.52 ps (open)**, TT +92.3, FF +145.9; rel5 +5.32 ps without clock balancing; rel10 (current RTL) -112.2 ps routed, -119.7 ps after its first post-route repair round (butterfly adders; result slice -67.2 ps) | **-15.69 ps (open)**, same endpoint; TT +92.8, FF +145.2 | rel9; rel5, ee0af86; rel10, 2b00df7 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +10.2, +11.2, +10.0 ps | +10.1, +11.1, +9.5 ps | rel9 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port-register skew 17.8 ps | sdc passes; port-register skew 17.8 ps | rel9 |
| clock pin slew at TT | 60 ps | 56.9 ps (rel5 43.7 ps; the balancing allows 50 ps on its own nets) | 56.9 ps | rel9 |
| register skew per clock (own script, extracted) | 5% of the period | **clk 61.6 ps (open)**, axi_clk 19.4 ps; SRAM clocks -17.4 to +8.6 ps from the register mean; mean clk insertion 533.3 ps. Best: 38.4 ps on rel6c's final layout (e5cd887, release 1.1 RTL); rel5 83.5 ps | tree unchanged | rel9; rel6c; rel5 |
| static IR drop, bump points | 2% per rail | 1.921% worst rail (13.4 mV) | 1.921% | rel9 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, routing check passes (one violation left by the route stage was cleared by the post-route stage's first route); rel10 routed with 0 overflow and 0 router violations | 0 router violations, routing check passes | rel9; rel10 |
| DRC | no class beyond a stock block's | passes (0 judged markers) | passes | rel9 |
| LVS, equivalence | pass | pass | pass (equivalence to the patched RTL below) | rel9 |
| crossings | pass | **fails** on rel9 (readies on the first synchronizer stage); passes on rel10's routed database (current RTL, readies gated by the synchronized reset) | **fails** on rel9 as A0 (the same synchronizers); no A1 on rel10 | rel9; rel10 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes | electrical passes | rel9 |
| power at TT, workload run | none | 173.2 mW (macros 140.2 mW, estimates) | 173.2 mW | rel9 |
| utilization, aspect | 52%, 1.5:1 | 52.0% planned, 50.0% placed; core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | same outline | rel9 |
| SLVT share | at most 35% | 7.6% of 97,367 cells | as A0 (no cell resized) | rel9 |
| scan | 16 chains within 5% | 16 chains of 674 to 675 flops, regrouped by clock leaf, 12 lockup latches; shift flush on the final netlist passes | chains unchanged | rel9 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 94 complete groups, 188 spare flops, all on ungated leaves; largest gap 24.1 um, every row site within 18.8 um | 21 spares taken | rel9 |
| M7 bands | no block wire in the reserved third | 27 bands (33.7% of the core width), no wire in them | `make check-m7` not run on A1 | rel9 |
| A1 changes | at most 30 gates each | | rounding 30 (12 spares), sticky flag 10 (9 spares), `make a1-map` passes on rel9 | rel9 |
| A1 equivalence to the patched RTL | proved | | equiv passes (10,697 register next states, 108 outputs, 2,382 macro inputs); frozen passes (placement, clock tree, base layers, netlist, pins: 0 changes) | rel9 |
| A1 base-layer XOR | empty | | 16 layers below V0, no difference (`scripts/check_base_xor.py`) | rel9 |

Run records are in `runs/` (rel9 and rel10 in runs/rel9.rst and
runs/rel10.rst); `runs/README.rst` has
the table of runs, and `runs/signoff.csv` holds the figures that rel9's
`signoff run --record` wrote.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model; the RTL with standard preambles, window
guards and reset-gated readies; the top-level bench (twelve runs, the
standard-preamble and reset-edge runs among them), coverage and mutants in
CI; the four-state reset check; floorplan at 52% and 1.5:1 with the outline
fixed at freeze; power grid with the drop under 2%; placement; scan
stitching with its shift check, chains regrouped by clock leaf after the
tree; clock trees with trunks, SRAM clocks on the register tree and port
registers at the mean arrival on the tree stage's estimate, balanced by
size after routing; global and detailed routing with no overflow and no
router violation; the post-route repair stage on rel9 (it stopped on rel10,
see Open); hold, slew and clock slew at every corner in both modes; the
final database, netlist and GDS; `make signoff` from a clean checkout for
both levels; the A1 ECO stage with its spare map, base-layer XOR, sign-off
and bench; the layout picture and the spare map (`make spare-map`) from
rel9's databases.

Open:
- The current RTL (readies gated by the synchronized reset, 05bf487) has
  no final layout. rel10 routed it, and the crossing check passes on that
  routed database, but its post-route stage stopped (GRT-0116 in the
  incremental global route of its second repair round), so there is no
  A0 or A1 sign-off, own check or view of it. The hand-off views
  (`make views`) and the integration notes' figures (pins, clock offsets,
  drop, view arcs) are still those of rel5, release 1.1.
- Setup at SS on the current RTL: the radix-4 butterfly's partial sums and
  results miss by up to 119.7 ps on rel10, because synthesis mapped their
  adders 24 cells deep (20 on rel9, where the same endpoints had 11.9 to
  76.5 ps). Their margin has to come from the RTL.
- Setup at SS on the result slice (`m_axis_result_tready` load enables):
  -17.52 ps on rel9 and -67.2 ps on rel10 after its first repair round.
  The paths from the port have about 355 ps at SS less the derate on two
  unshared clock paths, and lose it to hold buffers on the shared ready
  net and to slice registers that the extracted layout clocks early
  (rel10: about 50 ps before the mean, where the tree stage had put them
  within 7 ps of it).
  The post-route stage now takes such hold buffers out where hold allows
  (runs/rel10.rst), but it cannot move the slice's clock group by that
  much. rel5, without the post-route balancing, closed these paths at
  +5.32 ps.
- Register skew inside `clk` (own script): 61.6 ps on rel9 against
  44.4 ps. Five attempts: leaf balancing in the tree stage, balancing on
  the routed layout, splitting mixed tree nets (runs full2, route3, eco3),
  the corrected group and leaf balancing (tree6, 75.0 ps routed) and the
  post-route balancing by size (`ECO_CLOCK_BALANCE`, on by default),
  which read 38.4 ps on rel6c's final layout (release 1.1 RTL) but
  61.6 ps on rel9, whose routed layout started at 55.6 ps and whose first
  balancing round read 44.4 ps predicted and 65.8 ps once routed. The item
  stays in `signoff/pending` with rel6c's best figure.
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
- Mutants: two control mutants of `bin_power` survive the sign-off mutant
  run. The clock-gate enable mutant is caught by `make check-clock-gate`
  (a bound checker, which the sign-off bench cannot hold), and the root tag
  capture mutant is equivalent (design review, Equivalent mutants).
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
`signoff run --early` on the placed database. It took 20 min 40 s (run ci24,
2b00df7) on 15 cores, beside rel10's placement.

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
