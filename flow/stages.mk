# prach_detector: settings of the project's own stages

# Cells
# The stages may size the SDFH scan flops that place.tcl puts in, so only
# SDFL is kept from the synthesis list's scan flops.
export STAGE_DONT_USE = $(subst SDF*,SDFL*,$(DONT_USE))

# Floorplan
# The outline was fixed at RTL freeze (RTL 787e26e) from the synthesized
# netlist: every flop at its SDFH size, times CELL_GROWTH for repair, tree
# and hold buffers (8 to 24% from a scan netlist to routing on ASAP7, and
# about five hold buffers on each SRAM input), plus the macros, at
# CORE_UTILIZATION and CORE_ASPECT. The die adds eight rows on every side.
export CORE_WIDTH       = 288.576
export CORE_HEIGHT      = 192.510
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.5
export CELL_GROWTH      = 1.25
export MACRO_HALO       = 2.0
# Rows beside every vertical macro edge, so that no row loses its taps.
export MACRO_ROWS       = 14.0
export EAST_STRIP       = 17.0
export SITE_NAME        = asap7sc7p5t
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
export M7_RESERVED      = 0.3333

# Power grid
export PDN_STRAP_PITCH   = 5.4
export PDN_STRAP_OFFSET  = 0.3
export PDN_STRAP_WIDTH   = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STACK_ROWS    = 7
export PDN_MESH_PITCH    = 6.0
export PDN_MESH_WIDTH    = 2.0
export PDN_MESH_SPACING  = 1.0
export PDN_M8_OFFSET     = 0.5
export PDN_M9_OFFSET     = 0.5
export PDN_M6_OFFSET     = 4.808
export PDN_MACRO_STRAP_WIDTH = 0.408
export PDN_MACRO_SHIFT   = 0.252
# Eight pairs over the register files: with four, bank set B's bank 2 was
# the worst drop on both rails (2.016% and 2.001% in run full3so), and eight
# read 1.98% and 1.996% in the trial ir4.
export PDN_MACRO_PAIRS   = fakeregfile_64x64 8 fakeram_256x128 3 fakeram_256x64 3 fakeram7_128x64 3

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export SPARE_PITCH   = 25
# Timing repair leaves out unbuffering: on the trees that repair_design has
# just built it took minutes an endpoint.
export REPAIR_TIMING  ?= 1
export SETUP_MARGIN    = 0
export REPAIR_TNS      = 100
export REPAIR_SEQUENCE = vt_swap,sizeup,swap,buffer

# Clock trees
# Trunk buffers at most TRUNK_STEP apart on M5 keep the trunk's slew low.
export TRUNK_BUFFER         = BUFx24
export TRUNK_STEP           = 80
export CTS_BUFFERS          = BUFx4 BUFx8 BUFx12 BUFx16f BUFx24
export CLOCK_GATE_SIZE      = ICGx4
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_BUFFER    = BUFx4
# Scan chains regrouped by clock leaf after the tree, so that shift links
# stay inside a leaf and need fewer hold buffers (run scan2)
export SCAN_REORDER        ?= 1
# The fakeram inputs need about 50 ps of hold at every corner, and the
# flow's timing reads a few ps kinder than sign-off's.
export HOLD_MARGIN          = 10

# Routing
# Global-route capacity kept back per layer, more on the crowded low layers.
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.1
export FILL_MASTERS      = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
# Gated and ungated register groups are padded to the latest group's mean
# arrival, to within one buffer's delay.
export BALANCE_BUFFER = BUFx2
export BALANCE_STEP   = 10
export LEAF_TARGET       = 0.9
export LEAF_ROUNDS       = 5
export SRAM_HANG_LEVELS = 1
# Hold padding after repair_timing -hold: the platform's hold buffer, with
# its delay at the fast and the slow corner
export HOLD_BUFFER     = BUFx2_ASAP7_75t_R
export HOLD_FAST_DELAY = 12
export HOLD_SLOW_DELAY = 30

# Post-route repair
# Slew and capacitance are repaired 5% inside their limits, since the
# repair's new nets are timed without wire until the next extraction.
# Register clock pins are held to CLOCK_PIN_SLEW at the typical corner, under
# the 60 ps that sign-off allows there.
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN  = 5
export CLOCK_PIN_SLEW  = 55
export CLOCK_PIN_BUFFER = BUFx4
export CLOCK_GATE_SIZES = ICGx1 ICGx2 ICGx3 ICGx4
export SLEW_SPLIT_BUFFER = BUFx6f
# Clock balancing by size on the routed layout (run rel6c: 38.4 ps of clk
# register skew on the final layout, against 75.0 ps without it)
export ECO_CLOCK_BALANCE   = 1
# A cell whose clock pins all lie within
# ECO_BALANCE_WINDOW of the clock's median is left, and a new size must
# gain ECO_BALANCE_GAIN on the pins' worst deviation. A size must keep the
# typical-corner slew on the cell's nets under ECO_BALANCE_SLEW, 5 ps inside
# CLOCK_PIN_SLEW, since the resized cell's nets are routed again.
export ECO_BALANCE_WINDOW  = 10
export ECO_BALANCE_SLEW    = 50
export ECO_BALANCE_GAIN    = 3
export ECO_BALANCE_BUFFERS = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
# Setup is repaired by sizing alone, 5 ps inside the limit, since the
# resized cells' wires are redone before the next extraction.
export ECO_SETUP_MARGIN = 5
