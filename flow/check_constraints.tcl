# Constraint and supply checks on the placed database, one mode a session

source flow/setup.tcl
read_libraries SS
read_db $::env(FLOW_DIR)/3_place.odb

# A query that matches nothing stops the session.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command query_$command
  proc $command {args} [format {
    set found [query_%1$s {*}$args]
    if {[llength $found] == 0} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set problems 0

# Unconstrained endpoints
# OpenSTA passes no edge through a clock gate whose test enable is held high,
# so in shift mode the gated registers read as untimed here though sign-off
# times them. Only the functional mode is held to this.
if {$::env(CHECK_MODE) eq "func"} {
  set report $::env(FLOW_DIR)/reports/check_setup_func.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report
  set lines [llength [split [string trim [read [open $report]]] "\n"]]
  if {$lines > 0} {
    puts "FAIL check_setup reports $lines lines, see $report"
    incr problems
  }
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL $net grid: $message"
    incr problems
  }
}

if {$problems} {
  error "$::env(CHECK_MODE): $problems constraint or supply problems"
}
puts "CHECK CONSTRAINTS $::env(CHECK_MODE) PASSED"
