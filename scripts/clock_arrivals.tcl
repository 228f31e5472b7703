# Register clock arrivals by gate and leaf, slow corner: make clock-arrivals [CHECK_DB=... SPEF=...]
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "ARRIVALS FAIL no database"
  exit 1
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
  puts "ARRIVALS FAIL no parasitics file $::env(SPEF)"
  exit 1
}

source flow/setup.tcl
read_libraries SS
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
# Without parasitics the clock wires are estimated as the tree stage does.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "ARRIVALS parasitics from $::env(SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "ARRIVALS parasitics estimated from placement, clock wires on M5"
}
set block [ord::get_db_block]
sta::find_timing_cmd 1

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate above a register, or "ungated"
proc gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ungated
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ungated
    }
    set net [$input getNet]
  }
  return ungated
}

set arrivals [dict create]
set groups [dict create]
set leaves [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin [$inst getName]/CLK]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
    incr unclocked
    continue
  }
  set arrival [expr {1e12 * [$path arrival]}]
  set net [[$inst findITerm CLK] getNet]
  dict lappend arrivals $clock $arrival
  dict lappend groups "$clock [gate_of $net]" $arrival
  dict lappend leaves "$clock [$net getName]" $arrival
}
if {$unclocked} {
  puts "ARRIVALS FAIL $unclocked register clock pins without a rising propagated clock"
  exit 1
}
if {[dict size $arrivals] == 0} {
  puts "ARRIVALS FAIL no register clock pins"
  exit 1
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end] \
    [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count - 1 - $count / 100}]]]
}

dict for {clock values} $arrivals {
  lassign [stats $values] count low mean high first last
  puts [format "ARRIVALS %s: %d registers, %.1f / %.1f / %.1f ps (min / mean / max), spread %.1f ps, 1%% to 99%% %.1f to %.1f ps" \
    $clock $count $low $mean $high [expr {$high - $low}] $first $last]
}

# Groups by size, then the leaves at both ends
set rows {}
dict for {key values} $groups {
  lassign [stats $values] count low mean high
  lappend rows [list $key $count $low $mean $high]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row key count low mean high
  puts [format "ARRIVALS group %-52s %5d registers, %.1f / %.1f / %.1f ps" $key $count $low $mean $high]
}
set rows {}
dict for {key values} $leaves {
  lassign [stats $values] count low mean high
  lappend rows [list $key $count $low $mean $high]
}
set rows [lsort -real -index 3 $rows]
set shown [expr {min(10, [llength $rows])}]
foreach row [concat [lrange $rows 0 [expr {$shown - 1}]] [lrange $rows end-[expr {$shown - 1}] end]] {
  lassign $row key count low mean high
  puts [format "ARRIVALS leaf %-60s %3d registers, %.1f / %.1f / %.1f ps" $key $count $low $mean $high]
}
puts "ARRIVALS done"
