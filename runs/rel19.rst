================================================
rel19: placement of the one-cycle far-lobe check
================================================

``make signoff`` at 51a9992 in a new clone, 11 threads, stopped by hand
during the tree stage.

Synthesis and floorplan passed (planned utilization 53.96%). Placement
took 46 minutes and its timing repair ended short of the period, every
violating endpoint a flop of the new far-lobe flags:

.. code-block:: text

       0* |    6995 | ... | -450.741 | ... | u_sequencer.entry_table\[9\]$_DFF_P_/D
    final |    6995 | ... | -119.027 | ... | u_cfar_detector.far_entry\[15\]$_SDFFE_PP0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns max -116.33
   tns max -2349.57

The worst path on the placed database starts at ``report_index[0]``, whose
buffer tree to about 300 loads of the list reads takes 210 ps, and runs
through the read, the bit length, the distance, ``lobe_shift`` and the
compare (740 ps) to ``far_entry[15]``, -116.3 ps at SS. The plan fixes a
path that misses at placement in the RTL, so the run was stopped and the
comparison split into a read stage and a compare stage (0372bd9, run
rel20). Nothing after placement was judged.
