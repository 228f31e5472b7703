# Final database, DEF and netlist for the stream-out, extracted timing

source flow/setup.tcl
load_stage_corners $::env(FLOW_DIR)/5_eco.odb
set ::clock_tree_built 1

global_connect
write_db $::env(FLOW_DIR)/6_final.odb

# The M7 bands are routing obstructions for this block's router only, and
# carry no layer of their own into the stream.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(FLOW_DIR)/6_final.def
# taps, filler and decap have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(FLOW_DIR)/6_final.v -remove_cells $physical

# Extraction
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
read_constraints

set report $::env(FLOW_DIR)/reports/6_final_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary \
  > $::env(FLOW_DIR)/reports/6_final_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_wns
report_tns
report_worst_slack -min
