# Routing: global route, repair, antennas, fill, detailed route

source flow/setup.tcl
load_stage_corners $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Layers
# Signals and clocks use M2 to M7. The reserved M7 bands are routing
# obstructions from the floorplan, so the router sees only the free two
# thirds of M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
write_db $::env(FLOW_DIR)/5_1_grt.odb

# Timing at global route
estimate_parasitics -global_routing
read_constraints
report_wns
report_tns
report_worst_slack -min

# Repair with global-route parasitics
# Only cells that the repair adds or resizes move, and only their nets are
# routed again.
global_route -start_incremental
repair_design
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -sequence $::env(REPAIR_SEQUENCE)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  # The rounds keep the global-route parasitics. Estimated again from
  # placement between rounds, the second round of run full3 saw 2,821
  # endpoints under the margin where the first saw 52, and its 5,633
  # buffers took setup from 0 to -105 ps.
  for {set round 0} {$round < 3} {incr round} {
    if {![pad_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $::env(HOLD_BUFFER) \
            $::env(HOLD_FAST_DELAY) $::env(HOLD_SLOW_DELAY)]} break
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing
# today. It stays so that the stage is right for a LEF that has them.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# Filler and decap
# They go in before detailed routing, so the router sees them. Put in after
# it, a decap can break the spacing to a wire.
# Each flavour's cells need fillers of their own implant beside them.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set flavour [string map {VT ""} $vt]
  foreach name $::env(FILL_MASTERS) {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_guides $::env(FLOW_DIR)/5_route.guide
write_db $::env(FLOW_DIR)/5_1_grt_repaired.odb

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $::env(FLOW_DIR)/5_maze.log \
  -droute_end_iter 64 -verbose 1
# Run full3 ended with one end-of-line violation at a register file pin
reroute_violations $reports/5_route_drc.rpt 2

check_antennas -report_file $reports/5_route_antennas.rpt

set problems [check_design_rules]
if {$problems} {
  error "Route: $problems unplaced instances, unconnected supplies or illegal macros"
}
if {![design_is_routed]} {
  error "Route: the design has unrouted nets"
}

write_db $::env(FLOW_DIR)/5_route.odb
