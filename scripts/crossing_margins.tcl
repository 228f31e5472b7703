# Slack of the paths between clk and axi_clk at one corner, functional mode: make crossing-margins
# The integration notes take the clock offset that the top may allow at
# the pins from these slacks.
foreach name {CHECK_DB CORNER SPEF FLOW_HOME ASAP7_USE_VT ADDITIONAL_LIBS SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "CROSSING FAIL $name is not set: run it through make crossing-margins"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(SPEF)] {
  if {![file exists $file]} {
    puts "CROSSING FAIL no file $file"
    exit 1
  }
}

source flow/setup.tcl
read_libraries $::env(CORNER)
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set status 0
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach check {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "CROSSING FAIL $::env(CORNER) no $check path from $from to $to"
      set status 1
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {1e12 * [$path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "CROSSING %s %s %s to %s slack %.1f ps, %s to %s" $::env(CORNER) \
      [expr {$check eq "max" ? "setup" : "hold"}] $from $to $slack $start $end]
  }
}
exit $status
