=================================================
place3: placed on the 52% floorplan, within 44 ps
=================================================

RTL of commit a45f111 (87,526 cells synthesized, 6,310 of them ABC buffers,
10,495 flops), flow scripts of commit c090455 with the tone columns of
commit ee6fb81, on four threads. Slow corner, placement parasitics, 5%
derates, 25 ps of setup uncertainty, ideal clocks.

The floorplan now fits at the target::

   Floorplan: cells 11451 um2, scan +765 um2 (10495 flops), growth x1.25, macros 13470 um2
   Floorplan: planned 28740 um2, core 55270 um2 at 52%
   Floorplan: core 287.982 x 191.970 um, utilization 52.0%, arrangement stacked
   Floorplan: 27 M7 bands of 3.60 um every 10.80 um
   Place: 10495 flops swapped to SDFH
   Place: 94 spare groups on a 12 x 8 grid

Timing repair went from -454 ps to -37 ps in 5,100 iterations, and after
the last legalization the stage reports::

   Design area 26467 um^2 48% utilization.
   wns max -34.87
   tns max -129.36
   worst slack min 21.16

Nine endpoints stay negative, all within the 44 ps bar::

   u_bin_power.first_4 -> u_bin_power.n1_sum[36]                                    -34.87
   u_bin_power.first_4 -> u_bin_power.n1_sum[38]                                    -33.86
   u_bin_power.first_4 -> u_bin_power.n1_sum[34]                                    -23.24
   u_cfar_detector.set_valid -> u_noise_estimator.g_stream[6].u_set_accumulator.sum[29] -14.29
   u_bin_power.first_4 -> u_bin_power.n1_sum[32]                                    -11.80
   u_transform.u_butterfly.first_real[25] -> u_transform.u_butterfly.part_sum[77]   -9.18

The worst is bin_power's 40-bit running N1 sum, whose first-word select
fans out to all 40 bits, and the second is the set-valid enable that gates
both words into all eight set sums. Both are left for the next round,
where each can take a register stage or a split adder.

The placed design has 86,180 standard cells without taps and endcaps, 6.3%
of them SLVT, counted on the database. The picture is ``runs/place3.png``.

The clock, reset and scan pins of this run sit at x = 56 um, beside the tone
columns, which the floorplan check rejects (CI run at 4516df9). Commit
768054f holds them to the middle third of the south edge. This moves no
timed path, since the clocks are ideal and the scan inputs are not yet
stitched, so the run was not repeated.

Not run: scan stitching on this database, clock trees, hold repair,
routing, the fast corner.
