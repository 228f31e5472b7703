=====================================================
a1map1: the rounding patch without the hold plan
=====================================================

On run rel11's final layout ``scripts/a1_map.tcl`` mapped the A1 rounding
patch to 41 gates against the limit of 30, so rel11 built no A1. The
reciprocal's hold net reached its loads through four buffers that repair
had put in (``load_slew561``, ``wire559``, ``load_slew560`` and their
copies ``net557`` to ``net563``). The first copy also feeds the gates of
``remainder[15:13]``, which must keep hold on the load cycle, so the plan
kept that buffer on the unchanged hold and moved the keep NAND2 of each of
twelve target bits instead::

   rounding: load_slew561 (BUFx4f_ASAP7_75t_L) keeps hold, fed from a1_round_hold
   rounding: 12 spare gates + 29 rewired cells = 41 (limit 30)

Before any cell of the tree is counted, the hold plan already needs 28
gates: the AO22, the hold gate, one moved pin on each of the fifteen D
gates and a spare for each bit that cannot take its divisor's net as it is.

Mapping each bit alone
======================

Commits 78d7e80 and 387eaa9 count the hold plan's gates before spares are
taken, and when they exceed two a bit, map each bit alone: a spare XOR2 or
AO22 ORs the divisor mux's ``load & normalized`` net into the A0 next state
where the mux has one, else a spare AO22 of ``load`` and the divisor bit's
D does, and the flop's D moves to the spare. On rel11's final database::

   rounding: the hold plan takes 41 gates, the load way 30
   rounding: 15 spare gates + 15 rewired cells = 30 (limit 30)
   A1 PASS

Eight bits took a spare XOR2 and seven a spare AO22 on ``load``, every
spare within 46 um of its flop.

A1 on rel11
===========

``make build/flow_a1/6_final.gds NUM_CORES=3`` in rel11's clone, with
``scripts/a1_map.tcl`` of 387eaa9, built the A1 layout in 45 min 38 s
(detailed route 2,577 s, 0 violations, 0 antenna violations). Sign-off of
A1 (``--only slack,electrical,frozen,equiv,clocks``, 3 jobs, 15 min)::

   PASS  frozen       9 of 9 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 25 pins over; worst spare_9_4_ao22/A1 0.5498 ns (at most 0.32)
         fail slew/func/TT: 25 pins over; worst spare_9_4_ao22/A1 0.3509 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed   (-28.63 ps, A0's own miss)
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed

The seven AO22 inputs and their wires load the single AND3x1 that drives
``load``, whose slew was 0.21 ns before, and every pin on that net goes
over the limit. The plan had kept spares off ``load`` for this reason. So
the per-bit way fits the gate count but not the slew limit, and the hold
plan fits the slew limit but not the gate count, on this layout.

Open
====

The rounding patch has no mapping on rel11 that meets both limits. On
run rel16's tree stage the hold net is unbuffered but loads a cell that
needs hold on load, so the per-bit way is taken there too. A remedy has to
come from A0: a tap that already carries ``load & normalized`` for every
target bit, or a ``load`` net that the A0 flow buffers with room for the
spares. Neither has been built. Lint, bench and DRC of the A1 trial
layout were not run.
