# Clock insertion delay and skew at registers and macros, slow corner: make check-clock-tree [TREE_ODB=... SPEF=...]
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "CLOCK_TREE FAIL no database"
  exit 1
}
foreach name {FLOW_HOME ASAP7_USE_VT ADDITIONAL_LIBS SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "CLOCK_TREE FAIL $name is not set: run it through make check-clock-tree"
    exit 1
  }
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
  puts "CLOCK_TREE FAIL no parasitics file $::env(SPEF)"
  exit 1
}
# Limits as shares of the clock's period
set skew_limit 0.05
set macro_limit 0.05
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}
if {[info exists ::env(MACRO_SKEW_LIMIT)]} {
  set macro_limit $::env(MACRO_SKEW_LIMIT)
}

source flow/setup.tcl
read_libraries SS
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Clock pins that hang on the port, or behind clock gates only
proc unbuffered {net} {
  set count 0
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr count [unbuffered [[$inst findITerm GCLK] getNet]]
      }
    } elseif {![string match BUF* $master] && ![string match INV* $master]} {
      incr count
    }
  }
  return $count
}

# Register clock pins, and every clock pin of the macros: a register file's
# read clock is no register clock to the timer.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[ord::get_db] findMaster [get_name [[$pin instance] cell]]] isBlock]} {
    lappend clock_pins register $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock]} {
      lappend clock_pins macro $pin
    }
  }
}

# Rising-edge arrivals at the clock pins, less the clock's edge. The worst
# arrival of either edge would be the falling one, half a period later.
sta::find_timing_cmd 1
set unclocked {}
set unparsed 0
set arrivals [dict create]
foreach {kind pin} $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || [lindex [$path tag] 3] eq "unclocked"} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
    incr unparsed
    continue
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set delay [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
  dict lappend arrivals $clock/$kind $delay
}

# Problems by check
set problems [dict create]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [expr {1e12 * [$clock_object period]}]
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    dict lappend problems "no clock port" "$clock has no port of its name"
    continue
  }
  set bare [unbuffered [$port getNet]]
  if {$bare} {
    dict lappend problems "no clock tree" "$bare clock pins hang on the $clock port without a buffer"
  }
  if {![dict exists $arrivals $clock/register]} {
    dict lappend problems "no registers" "$clock reaches no register"
    continue
  }
  set registers [lsort -real [dict get $arrivals $clock/register]]
  set low [lindex $registers 0]
  set high [lindex $registers end]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set skew [expr {$high - $low}]
  puts [format "CLOCK_TREE %s: %d register clock pins, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps (limit %.1f)" \
    $clock [llength $registers] $low $mean $high $skew [expr {$skew_limit * $period}]]
  if {$skew > $skew_limit * $period} {
    dict lappend problems "register skew" [format "%s register skew %.1f ps is over %.0f%% of %.1f ps" $clock $skew [expr {100 * $skew_limit}] $period]
  }
  set pins [expr {[dict exists $arrivals $clock/macro] ? [dict get $arrivals $clock/macro] : {}}]
  if {[llength $pins]} {
    set pins [lsort -real $pins]
    set early [expr {[lindex $pins 0] - $mean}]
    set late [expr {[lindex $pins end] - $mean}]
    puts [format "CLOCK_TREE %s: %d macro clock pins, insertion %.1f to %.1f ps, skew %.1f ps, %+.1f to %+.1f ps from the registers' mean (limit %.1f)" \
      $clock [llength $pins] [lindex $pins 0] [lindex $pins end] [expr {[lindex $pins end] - [lindex $pins 0]}] \
      $early $late [expr {$macro_limit * $period}]]
    if {max(-$early, $late) > $macro_limit * $period} {
      dict lappend problems "macro arrival" [format "%s macro clock pins are up to %.1f ps off the registers' mean, over %.0f%% of %.1f ps" \
        $clock [expr {max(-$early, $late)}] [expr {100 * $macro_limit}] $period]
    }
  } else {
    puts "CLOCK_TREE $clock: no macro clock pins"
  }
}
if {[llength $unclocked]} {
  dict lappend problems "unclocked pins" "[llength $unclocked] clock pins have no clock arrival, such as [lrange $unclocked 0 2]"
}
if {$unparsed} {
  dict lappend problems "unparsed arrivals" "$unparsed clock pins have an arrival that is not from a propagated clock"
}
if {[dict size $arrivals] == 0} {
  dict lappend problems "no arrivals" "no clock pin has an arrival"
}

dict for {check details} $problems {
  foreach detail $details {
    puts "CLOCK_TREE $check: $detail"
  }
}
if {[dict size $problems]} {
  puts "CLOCK_TREE FAIL [join [dict keys $problems] {, }]"
  exit 1
}
puts "CLOCK_TREE PASS"
