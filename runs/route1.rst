==============================================
route1: first routed layout and sign-off run
==============================================

The place4 database (RTL f6323cf) through the first clock-tree stage
(commits 8eca0d6 and 84ab9c2), routing (9dd3cde) and the final stage
(ead1c4a), on eight threads. This is the first layout of the whole block
from committed scripts.

Clock trees
===========

The tree builder puts the unit clock gates on a tree of their own and builds
each gated tree below its gate. Before the latency balancing, the first trial
(on an unrepaired placement) read ``axi_clk`` registers at 460 ps against
710 ps for ``clk``, and gated groups 20 to 60 ps before the ungated group.
The balancing padded every group to one mean arrival at the slow corner::

   CTS: clk_trunk_net_2      clk      1232 registers, mean arrival  647.8 ->  647.8 ps,  0 buffers
   CTS: axi_clk_trunk_net_4  axi_clk   176 registers, mean arrival  455.6 ->  648.4 ps, 10 buffers
   CTS: u_combiner.u_clock_gate.u_icg clk 1851 registers, mean arrival 576.8 -> 638.4 ps, 3 buffers
   CTS: 231 balancing buffers

Repair at both corners then left setup at -13.89 ps and hold at -60.47 ps.
Hold repair found 6,048 endpoints, inserted 267 buffers and stopped
(RSZ-0064). Its worst endpoints were the noise map's address pins and scan
inputs whose capture clock came late at the fast corner.

The skew script (``scripts/check_clock_tree.tcl``) reads the tree at the slow
corner as 614 to 756 ps at the ``clk`` registers (141.8 ps of skew), and the
SRAM clock pins 9 ps before to 85 ps after the register mean. The balancing
matches group means, not the spread inside a group, and the padding chains
scale differently from the gates between the corners.

Routing
=======

Global routing had no overflow (14.4% of the capacity in use, M7 with its
reserved bands blocked)::

   Total          6740507        969825           14.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 727724 um

Repair at global route took setup from -129.0 ps to -30.0 ps, and hold
repair then stopped again at -40.5 ps, leaving setup at -94.8 ps. Detailed
routing took 21 minutes and ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final stage extracted 819,358 wires and read setup -103.18 ps, TNS
-4,897.81 ps and hold -38.13 ps over both corners. The GDS was streamed by
the platform's merge, with the register files and SRAMs as empty cells.

Sign-off
========

``signoff run`` on this layout (build/signoff/full1) could not build the
final netlist: each SRAM clock buffer and its net had the same name, which
Verilog cannot declare twice. The nets were renamed in a copy of the
database and the netlist checks run again (build/signoff/net1, pwr1). What
the runs found, and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - result on route1
     - fix
   * - rtl, equiv, gatesim, lvs, placement, grid, antenna, macros, corners, power, exceptions, constrained
     - pass
     - pending rows removed
   * - crossings
     - the raw ``axi_rst_n`` reached 870 cells through the synchronizer's output gate
     - ``reset_sync`` asserts through its two stages (787e26e)
   * - structure
     - 14 lockup latches and result bits 7:5 not listed
     - listed under ``[[allow]]``
   * - electrical
     - 24 pins over the 320 ps slew limit; eight ``scan_out`` ports met logic with no buffer
     - a buffer on every ``scan_out`` (7d37e24); slew open
   * - sdc
     - scan ports without a budget in ``func``
     - scan port entries in the configuration
   * - clocks
     - one spare flop's clock slew 62.5 ps (60); ``tone_tready`` 46.3 ps from the mean (44.4) at FF
     - port registers balanced in the next tree stage; spare clock open
   * - slack
     - setup -96.7 ps (181 endpoints), hold -36.3 ps at FF (271 endpoints)
     - next tree stage, hold padding

The next run (release) repeats the whole flow from a clean checkout with
these fixes.
