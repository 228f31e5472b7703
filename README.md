# Basslet-PRACH detector

A 5G NR PRACH detector block for a base-station SoC, in ASAP7 at 1.125 GHz:
eight receive streams of short preambles (139 tones) are correlated against
Zadoff-Chu roots, transformed into 256-bin delay profiles by a radix-4 IDFT,
normalized by per-stream noise floors, combined and searched with a CFAR
threshold. One flat block, `prach_detector`, with 21 SRAMs, serving 16 cell
contexts. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

![Routed design, run rel21](runs/rel21.png)

The layout of run rel21: tone buffer macros as two columns on the
west edge, the transform's bank sets in the centre, the profile macros in
rows on the north and south edges with the noise map between them, and the
reserved M7 bands in yellow over the cells. The picture is made by
`scripts/layout_image.py`.

**Status: not signed off.** Run rel21 lays out the current RTL (ebe341f,
the far-lobe RTL of rel20 with the single-window mend). Its A0 sign-off
passes every check but slack, which misses setup by 0.85 ps at SS on two
endpoints behind `m_axis_result_tready`; hold is met at every corner
(`signoff/pending`, runs/rel21.rst). A1 of rel21 misses setup by 0.52 ps on the same port path, and its rounding patch no longer binds (rel20's A1 -53.97 ps); the rest of its sign-off, its XOR and its bench had not finished when this was written. The last signed-off layout
is run rel18 of RTL e5da7b1 (commit 383d73b, both levels SIGNOFF PASS),
whose lobe rule reports far lobes of a third preamble of one root and
whose single window can drop its own peak.

Since release 1.1 the RTL detects TS 38.211
preambles (the correlator's reference is the DFT of the standard's root
sequence, window `v` starts where cyclic shift `v ncs` lands, and each
window begins with a guard of up to three delays), its input readies fall
in the cycle before the logic behind them is reset, and a window whose
peak is a lobe of a larger peak in another window is not reported. The
lobe rule (plan, Metric, detection and peak) judges a peak against the
bins of other windows within five bins by a ratio that falls with their
distance, and, after the second test, against every other listed peak at
any distance, so a third or later preamble of one root no longer reports
its far lobes. For `ncs` 1 and 2 a window's last bin that lies nearer the next
delay is not searched. One preamble then gives one word at every N_CS of
the table from 60 to 25,000 per tone, two neighbouring preambles two
or more delays apart give two words, and three to six preambles of one
root at 300 per tone give the ones sent (`model/check_lobes.py`, bench run
`nr_standard`). The bench passes all twelve runs at one lane and, on a
copy of the RTL, at two (`make bench-lanes2`). With the RTL of 383d73b
the bench's `noise` and `nr_standard` runs fail (runs/lobes2.rst).

The other RTL changes since rel11 keep the function: the butterfly's
adds and the noise floor total are Sklansky adders whose joins synthesis
keeps (07bf5ff), `reciprocal` keeps rounding taps for A1 (dfab8e5), and
`make check-rtl-equiv` proves those three units equal to their versions at
ff81a38. The combiner adds its eight terms in a carry-save stage and a
carry-propagate stage of their own (e5da7b1).

Run rel21 (`make signoff` at b0948f0 with the post-route scripts up to
26dd77a, 12 threads) placed with setup met (+0.005 ps) and 8 spare groups
around the noise reciprocal's remainder register, from which the A1 map
takes 14 of the rounding patch's 15 spares. The routed layout read
-24.67 ps of setup and -43.20 ps of hold. The post-route stage's rounds
then met setup by buffering and cloning (round 3) but left -20 ps of
hold on the result slice, where the short and long paths from
`m_axis_result_tready` share the data pins. Three branch rounds put the
hold buffers on the short paths' own gate inputs, and a sizing round
followed. The stage read +0.72 ps and +4.80 ps at the end, and sign-off
-0.85 ps and +3.8 ps. Besides slack, the A0 sign-off passes every check
(26), among them the bench and gate-level simulation, equivalence, LVS,
DRC, routing, electrical, IR drop (1.916%) and the clocks.
The hand-off views (`make views`),
the spare map and the integration notes' figures (pins, clock offsets,
drop, view arcs) are still those of rel5, release 1.1, which is still the
latest release. Its RTL does not detect standard preambles and takes a
transfer at the edge at which a reset acts.

## Targets and measured results

A0 is the base revision and A1 the metal-only respin built on A0's final
database. A0 figures come from run rel21 (RTL ebe341f, flow 26dd77a), its
sign-off `signoff run --record` (SIGNOFF OPEN on slack alone) and its own
checks, unless the row names another run. A1 figures come from rel21's A1,
built on that final database by `make signoff-a1`, whose sign-off had
reached its slack check when this was written; checks it had not reached
read not run.

| target | limit | A0 | A1 | run, commit |
|---|---|---|---|---|
| throughput, cycles per root | 2,400 | 2,180: the mean spacing of the last ten root completions of the bench's workload case, which start from a partly filled pipeline (a steady state of back-to-back occasions is not measured) | not run on rel21 | rel21 |
| bench runs against the model | all pass | 12 of 12 runs (16 items) on RTL and on the final netlist from every start (gatesim 24 of 24), with the tie occasions of `nr_standard`; 12 of 12 at two lanes | not run on rel21 | rel21; ties and ci36 (cases of 7a063cd) |
| line and branch coverage | 90% | 99.24%, 98.48% | not run on A1 | rel21 |
| mutants caught | 85% of 30, 70% of 20 control | 100%, 95% (the survivor `bin_power`'s last drain word, equivalent) | not run on A1 | rel21 |
| no control output unknown after reset | none | none (`scripts/check_reset_x.sh`) | not run on A1 | rel21 |
| cells, `DETECTOR_LANES` = 1 | 88,423 planned (the plan's Size section), at most 100,000 | 94,846 synthesized, 88,012 logic cells; 104,022 placed | not run on rel21 | rel21 |
| clk 888.9 ps, SS, extracted, 5% OCV, 25 ps uncertainty | setup slack 0 | **-0.85 ps at SS** on 2 endpoints behind `m_axis_result_tready`, 1.19 ps in all (TT +118.7, FF +166.3); shift mode +4.47 ns | **-0.52 ps at SS** on 2 endpoints, A0's `m_axis_result_tready` path; the rounding patch does not bind (rel20: -53.97 ps) | rel21 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | +10.8, +10.7, +3.8 ps | not run on rel21 | rel21 |
| port budgets (tone 355, results 490, AXI4-Lite 890 ps) | as limits | sdc passes; port-register skew 21.4 ps at SS, 42.3 ps at FF (limit 44.4; clocks check passes); the setup miss above is on the results port's tready | not run on rel21 | rel21 |
| clock pin slew at TT | 60 ps | 53.3 ps | not run on rel21 | rel21 |
| register skew per clock (own script, extracted) | 5% of the period | **clk 66.8 ps**, axi_clk 39.1 ps; SRAM clocks -24.6 to +7.3 ps from the register mean | not run on A1 (A1 keeps A0's tree) | rel21 |
| static IR drop, bump points | 2% per rail | 1.916% worst rail (13.4 mV) | not run on rel21 | rel21 |
| routing | no overflow, no violation | 0 overflow; 2 router violations after detailed routing, 0 after its reroute and after every post-route route; routing check passes | not run on rel21 | rel21 |
| DRC | no class beyond a stock block's | passes (0 judged markers) | not run on rel21 | rel21 |
| LVS, equivalence | pass | pass | pass (LVS, and equivalence to the patched RTL) | rel21 |
| crossings | pass | passes | not run on rel21 | rel21 |
| slew, capacitance, fanout | Liberty and SDC limits | electrical passes | electrical passes | rel21 |
| power at TT, workload run | none | 175.4 mW (macros 140.2 mW, estimates) | not run on rel21 | rel21 |
| utilization, aspect | 52%, 1.5:1 | 53.9% planned from the synthesized areas, 51.1% placed (own script), 51.5% (sign-off); core 288.576 x 192.510 um, die 292.896 x 196.830 um (57,651 um2) | same outline | rel21 |
| SLVT share | at most 35% | 8.4% of 104,022 cells | A0's cells and spares | rel21 |
| scan | 16 chains within 5% | 16 chains of 727 to 728 flops; shift flush on the final netlist passes | A1 keeps A0's chains | rel21 |
| spare groups | 25 um apart, complete, ungated leaf, in a chain | 102 complete groups (94 on the grid, 8 around the reciprocal), 204 spare flops; largest gap 24.3 um, every row site within 18.7 um | | rel21 |
| M7 bands | no block wire in the reserved third | 27 bands (33.7% of the core width), no wire in them | | rel21 |
| A1 changes | at most 30 gates each | | rounding 30 (15 spares and 15 rewired cells), sticky flag 10, on rel21's final database (`make check-final-a1-map`) | rel21 |
| A1 equivalence to the patched RTL | proved | | proved (sign-off equiv on the A1 netlist) | rel21 |
| A1 base-layer XOR | empty | | not run on rel21 | rel21 |

Figures in bold miss their target. The last signed-off layout, rel18
(RTL e5da7b1), had setup +3.04 ps at SS, hold +10.0 ps and a clk register
skew of 36.0 ps, with SIGNOFF PASS at both levels (runs/rel18.rst).

Run records are in `runs/` (the latest in runs/rel21.rst);
`runs/README.rst` has the table of runs, and `runs/signoff.csv` holds the
figures that `signoff run --record` wrote, for A0 from rel21 and for A1
from rel20 until rel21's A1 records its own.

## Closed and open

Closed: specification, interface, integration notes and review table;
bit-accurate reference model with its fixed-point and lobe checks; the RTL
with standard preambles, window guards, the lobe rule by ratio with every
listed peak as a source, a single window that never drops its own peak
across the ends of the profile, late bins, reset-gated readies, the flags fix,
the prefix adders, the rounding taps and the two-stage metric sum; the
top-level bench (twelve runs) at one and two lanes, coverage and mutants
in CI; the four-state reset check; floorplan at 52% and 1.5:1 with the
outline fixed at freeze; power grid with the drop under 2%; placement;
scan stitching with its shift check; global and detailed routing with no
overflow; the post-route repair stage with no router violation left;
rel21's final database, netlist and GDS, whose A0 sign-off passes every
check but slack; the layout picture from rel21's final database. rel18
(RTL e5da7b1, before the far-lobe change) was signed off at both levels.

Open:
- A0 of rel21 misses setup by 0.85 ps at SS on two endpoints behind
  `m_axis_result_tready`, with hold met (`signoff/pending`). The post-route
  stage read +0.72 ps there, and sign-off read 1.3 to 1.6 ps less in both
  of rel21's sign-offs. The result slice's short and long paths from that
  port share the data pins, so setup at SS and hold at FF trade against
  each other there (runs/rel21.rst).
- A1 of rel21 misses setup by 0.52 ps at SS on A0's port path
  (`signoff/pending`). Its spare map is within 30 gates, with 14 of the
  rounding patch's 15 spares from the groups around the remainder
  register, and the patch no longer binds (rel20's A1 -53.97 ps). Its ECO
  route ended with 0 violations; frozen, LVS, equivalence to the patched
  RTL, IR, routing, electrical, clocks and the bench pass, and its
  gate-level simulation, DRC, the base-layer XOR and the A1 bench target
  had not finished when this was written.
- The `clk` register skew (own script) reads 66.8 ps on rel21 against
  44.4 ps (rel20 88.1 ps, rel18 36.0 ps); it has moved between 36.0 and
  88.1 ps over final layouts of the same tree scripts (rel6c, rel9, rel11,
  rel18, rel20, rel21).
- The hand-off views (`make views`), the spare map and the integration
  notes' figures (pins, clock offsets, drop, view arcs) are still those of
  rel5, release 1.1, and no release has been cut since.
- The rounding taps are 15 gates whose outputs A0 does not read, kept for
  A1 as the spares are. A mutant on their line cannot be caught by the
  bench on either RTL, since A1's patch reads `normalized` itself; only the
  A1 netlist uses them, in its gate-level simulation.
- The post-route stage's hold-buffer removal stops the incremental global
  route with GRT-0703 (rel11, the first repair round of rel18 and rel20,
  and rounds 1, 3 and the last round of rel21); the round then runs again
  without it. The cause inside the router was not
  found.
- Standard preambles: a preamble without delay reads timing offset 1 when
  its landing position lies within a few hundredths of a bin of the middle
  between two bins, as the noise decides between them (1 of 300 random
  occasions of the `nr_standard` scenario in the model; the bench's
  occasions without delay lie 0.15 bins or more from it).
- The lobe rule (plan, Metric, detection and peak) keeps a weaker preamble
  of the same root only while its peak is above twice `2^-s(d)` of the
  stronger's, `d` bins away, at any `d` from 2, because the far part
  compares bit lengths (3 to 6 dB at two delays, 18 dB at ten). Two
  preambles whose peaks are less than two delays apart are not always
  told apart. Only the 16 listed peaks are compared, so when more than 16
  windows detect a far lobe can take a preamble's place in the list, and
  a far lobe whose source was not listed can be reported. Lobes of several
  strong peaks that add up in one window are not caught: in the model 1
  of 5,000 occasions with three to six preambles of one root at 300 per
  tone gave an extra word, and `model/check_lobes.py --trials 20` fails
  on some seeds for this reason (runs/lobes2.rst). `model/check_lobes.py`
  (in CI) holds one preamble at every N_CS of the table, 60 to 25,000 per
  tone, to one word, neighbouring pairs at 300 and 240 per tone to two,
  and 3 to 6 preambles of one root at 300 per tone to the ones sent.
- The detection list is in the order of the windows along the profile
  (window 0, then `n_per - 1` down to 1), which decides which detections
  are dropped when more than 16 windows detect.
- Bench: its valid-low checks from `E+3` behave the same on the old and the
  new RTL; beats taken during the reset traffic of `reset_edges` are not
  checked against the model; `floors` reaches every leading-one position
  with its seed but misses one on 9 of 40 other seeds; A1 does not run
  `reset_edges`, to stay within twelve runs. In copies of the RTL of
  e5da7b1 (before the far-lobe change, not repeated since) with one
  near-lobe search flag forced to 1, the flags of the later bins at 1, 2,
  3 and 5 and of the earlier bins at 1 to 3 are caught (by `nr_standard`
  alone); the later 4 and earlier 4 and 5 are not, as no standard-preamble
  pair reaching them was found. The search flags of the bins read before
  bin 0 and after bin 255 are decided by two occasions at `ncs` 2 with a
  lobe one bin across the wrap; a copy of the RTL without either line
  that sets them passes every run without those occasions and fails
  `nr_standard` with them (runs/wrap.rst). Across the wrap only distance 1
  is tested, since a near lobe 2 to 5 bins from the listed peak that
  casts it is a far lobe of that peak as well. Most of the near-lobe
  occasions' lobes at 2 to 5 bins are far lobes of a listed peak as well, so a fault in the
  near comparison at those distances changes no word unless the list is
  full. The near-lobe occasions are tuned to the case's seeds (70 to 100%
  of other seeds keep them), and pairs check timing offsets to within one
  bin.
- Mutants: the sign-off mutant runs mut6 and rel11 caught 48 of 50; the
  survivors are the guard constant of `bin_power` for `ncs` 3 to 5 and the
  root tag capture, both equivalent (design review, Equivalent mutants).
  With the prefix adders the draw changes: CI run ci30 left mutant 4 (a
  propagate of the floor adder stuck at 1) and mutant 108 (`bin_power`'s
  last drain word, equivalent). The `floors` case now reaches floor totals
  around 2^27 and a carry through bits 16 to 23 of that adder, and catches
  mutant 4 (de8c2d2); the same draw then catches 30 of 30 and 19 of 20.
  rel18's and rel20's sign-offs also caught 30 of 30 and 19 of 20, the
  survivor again `bin_power`'s last drain word. Other single propagates of the floor
  adder may need their own carries.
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

It runs the model's fixed-point and lobe checks (`model/check_fixed_point.py`,
`model/check_lobes.py`), the four-state reset check, the bench on a copy of
the RTL at two detector lanes (`scripts/bench_lanes.sh 2`),
`signoff run signoff/prach_detector.toml --only lock,design,bench,mutants,coverage`,
and the flow through placement without timing repair in `build/ci-flow`,
followed by the constraint check in both modes, the floorplan check and
`signoff run --early` on the placed database. It took 26 min 43 s at
173a9e8 (run ci35) on 15 cores with nothing else running, and 21 min 16 s
at ff9b22b (run ci34) beside a placement at 11 threads.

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
