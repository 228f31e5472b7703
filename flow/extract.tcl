# Parasitics of a routed database, in a session of its own
#
# extract_parasitics rewrites the wires that it measures, and a detailed
# route on top of them broke a million rules, so the database of this
# session is never written.

source flow/setup.tcl
load_stage $::env(EXTRACT_DB)

# The kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
