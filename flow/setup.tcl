# Libraries, database and constraints for a stage session

proc read_libraries {corner {sta_corner ""}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set corner_option {}
  if {$sta_corner ne ""} {
    set corner_option [list -corner $sta_corner]
  }
  # The releases that the platform's own configuration lists. Its FF SIMPLE
  # RVT file holds a later library whose XOR, XNOR and half-adder arcs are
  # split by unateness, which the timer reports (STA-1111).
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach vt $::env(ASAP7_USE_VT) {
    dict for {group release} $releases {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty {*}$corner_option $lib
  }
}

proc load_stage {db} {
  read_libraries SS
  read_db $db
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(STAGE_DONT_USE)
}

# From the clock tree on, timing is repaired at the slow and fast corners
# together. The macros have a typical view only, which serves both.
proc load_stage_corners {db {corners {slow SS fast FF}}} {
  define_corners {*}[dict keys $corners]
  dict for {corner library_corner} $corners {
    read_libraries $library_corner $corner
  }
  read_db $db
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(STAGE_DONT_USE)
}

# Port budgets count from the register at the mean clock arrival, which
# the SDC picks when it is read. With the tree built it is read again once
# the stage's parasitics are in, as sign-off reads it with its own.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Follows a pin's net back through clock gates, buffers and inverters to a
# port. Returns the port name and the number of inversions, or an empty
# list where the path ends anywhere else.
proc trace_to_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq "NULL"} { return {} }
      if {[string match INV* $master]} {
        incr inversions
      }
    }
  }
  return {}
}

# Hold padding
# repair_timing -hold stops on some endpoints (RSZ-0064) that still have
# setup slack to give. Each endpoint under the hold margin gets a chain of
# hold buffers at its own pin, as long as on its setup side it keeps
# setup_margin. The chain length is counted from a buffer's delay at the fast
# corner for hold and at the slow corner for setup. Given pins, only
# endpoints among them are padded.
set ::hold_pad_index 0
proc pad_hold {margin setup_margin buffer fast_delay slow_delay {pins {}}} {
  sta::find_timing
  set to {}
  if {[llength $pins]} {
    set to [list -to $pins]
  }
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min {*}$to -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend endpoints [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
  }
  set padded 0
  set added 0
  set short 0
  foreach endpoint $endpoints {
    lassign $endpoint pin hold
    # one path a group comes back, and the worst of them binds
    set setup 1e6
    foreach path_end [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] {
      set setup [expr {min($setup, [$path_end slack] * 1e12)}]
    }
    set wanted [expr {int(ceil(($margin - $hold) / $fast_delay))}]
    set allowed [expr {int(floor(($setup - $setup_margin) / $slow_delay))}]
    set count [expr {min($wanted, $allowed)}]
    if {$count < $wanted} {
      incr short
    }
    if {$count < 1} continue
    # insert_buffer needs the escaped name, the net and a location
    set inst_name [get_full_name [$pin instance]]
    set escaped [string map {[ \\[ ] \\]} $inst_name]
    set name $escaped/[string range [get_full_name $pin] [string length $inst_name]+1 end]
    set inst [[ord::get_db_block] findInst $escaped]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr ::hold_pad_index
      insert_buffer -buffer_cell $buffer -net [get_full_name [$pin net]] -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_pad_$::hold_pad_index -net_name hold_pad_net_$::hold_pad_index
      incr added
    }
    incr padded
  }
  puts "Hold padding: [llength $endpoints] endpoints under $margin ps, $padded padded with $added buffers, $short limited by setup"
  return $added
}

# Unplaced instances, unconnected supply pins and illegal macros
proc check_design_rules {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unplaced {}
  set unpowered {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $unplaced]} {
    puts "FAIL [llength $unplaced] instances are not placed, such as [lrange $unplaced 0 2]"
  }
  if {[llength $unpowered]} {
    puts "FAIL [llength $unpowered] supply pins are not connected, such as [lrange $unpowered 0 2]"
  }
  set problems [expr {[llength $unplaced] + [llength $unpowered]}]

  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ni {R0 MY}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro [$inst getName] is illegal: [$inst getPlacementStatus] [$inst getOrient] at [$box xMin] [$box yMin]"
      incr problems
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FAIL macro [$inst getName] overlaps [$other getName]"
        incr problems
      }
    }
  }
  return $problems
}

# Router violations left in a -output_drc report, with the signal nets they
# name
proc router_violations {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $count [dict values $nets]]
}

# The router can stop with violations that its own search does not undo.
# The nets that a violation names lose their wires and are routed again,
# for a few rounds.
proc reroute_violations {report rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [router_violations $report] count nets
    puts "Route: $count router violations, round $round, [llength $nets] nets routed again"
    if {!$count || ![llength $nets]} {
      return $count
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  set count [lindex [router_violations $report] 0]
  puts "Route: $count router violations left"
  return $count
}

