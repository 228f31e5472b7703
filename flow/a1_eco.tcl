# A1 metal-only ECO on A0's final database (A0_DB, results to A1_FLOW_DIR)

foreach name {A0_DB A1_FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "A1 ECO FAIL $name is not set"
    exit 1
  }
}
set a1_dir $::env(A1_FLOW_DIR)
set reports $a1_dir/reports
file mkdir $reports
set started [clock seconds]

# Spare map
# The map finds every tap from the register names on the database it reads,
# so the same edits follow a new A0 database.
set ::env(CHECK_DB) $::env(A0_DB)
set ::env(OUT) $reports/a1_map.txt
source scripts/a1_map.tcl

set block [ord::get_db_block]
if {[llength $edits] == 0} {
  puts "A1 ECO FAIL the map gave no edits"
  exit 1
}

# Placement before the change
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [master_of $inst]]
}

# Routing setup as in the route stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells whose inputs change
# The sign-off's frozen netlist compares each cell's inputs by the pins that
# drive them. A cell changes when an edit moves one of its pins, or when it
# loads a net that an edit gives a new driver, as the loads of read data bit
# 24 do.
proc input_drivers {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set sources {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend sources "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend sources [$bterm getName]
        }
      }
    }
    lappend pins "[[$iterm getMTerm] getName]=[join [lsort $sources] +]"
  }
  return [lsort $pins]
}

set candidates [dict create]
foreach edit $edits {
  lassign $edit patch inst connections output move
  dict set candidates [$inst getName] $inst
  if {$move ne ""} {
    set moved_inst [[lindex $move 0] getInst]
    dict set candidates [$moved_inst getName] $moved_inst
  }
  set net [$block findNet $output]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      dict set candidates [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
foreach rewire $rewires {
  set inst [lindex $rewire 1]
  dict set candidates [$inst getName] $inst
}
set inputs_before [dict map {name inst} $candidates {input_drivers $inst}]

# Edits
set touched [dict create]

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched $name 1
  return $net
}

proc move_pin {iterm name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $name} {
      return
    }
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [net_named $name]
}

# Spares are dont_touch, which odb enforces on their pins, so it is lifted
# for the edit and set again.
set counts [dict create]
set taken_spares [dict create]
foreach edit $edits {
  lassign $edit patch inst connections output move
  dict incr counts $patch,spares
  dict lappend taken_spares $patch "[$inst getName] ([master_of $inst])"
  if {$move ne ""} {
    lassign $move iterm name
    set moved_inst [$iterm getInst]
    set moved_lock [$moved_inst isDoNotTouch]
    $moved_inst setDoNotTouch 0
    move_pin $iterm $name
    $moved_inst setDoNotTouch $moved_lock
    dict incr counts $patch,rewired
  }
  set lock [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $connections {
    move_pin [$inst findITerm $pin] $name
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $outputs] != 1} {
    puts "A1 ECO FAIL [$inst getName] has [llength $outputs] outputs"
    exit 1
  }
  move_pin [lindex $outputs 0] $output
  $inst setDoNotTouch $lock
}

# Existing cells that the map rewires, outputs included
foreach rewire $rewires {
  lassign $rewire patch inst moves
  set lock [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $moves {
    move_pin [$inst findITerm $pin] $name
  }
  $inst setDoNotTouch $lock
  dict incr counts $patch,rewired
}

# Changed cells for the A1 sign-off's frozen.except, by the netlist's names
set changed_cells {}
dict for {name inst} $candidates {
  if {[input_drivers $inst] ne [dict get $inputs_before $name]} {
    lappend changed_cells [regsub -all {\\(.)} $name {\1}]
  }
}
set stream [open $a1_dir/a1_frozen.toml w]
puts $stream "# Cells whose inputs flow/a1_eco.tcl changed on $::env(A0_DB)"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name [lsort -dictionary $changed_cells] {
  puts $stream "  \"$name\","
}
puts $stream "\]"
close $stream
puts "A1 ECO cells with changed inputs: [llength $changed_cells], listed in $a1_dir/a1_frozen.toml"

# Gates per change
set over 0
foreach patch {sticky rounding} {
  set spares [expr {[dict exists $counts $patch,spares] ? [dict get $counts $patch,spares] : 0}]
  set rewired [expr {[dict exists $counts $patch,rewired] ? [dict get $counts $patch,rewired] : 0}]
  set total [expr {$spares + $rewired}]
  puts "A1 ECO $patch: $spares spare gates + $rewired rewired cells = $total gates (limit $limit)"
  if {[dict exists $taken_spares $patch]} {
    puts "A1 ECO $patch spares: [join [dict get $taken_spares $patch] {, }]"
  }
  if {$total > $limit} {
    incr over
  }
}
if {$over} {
  puts "A1 ECO FAIL a change is over $limit gates"
  exit 1
}

# Routing of the touched nets only
# Their wires go, the incremental global route gives them new guides, and
# the detailed router routes what has no wires.
set wires 0
foreach name [lsort [dict keys $touched]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "A1 ECO touched nets: [dict size $touched], wires removed: $wires"
set stream [open $reports/a1_touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream

global_route -end_incremental -congestion_report_file $reports/a1_grt_congestion.rpt

set route_start [clock seconds]
detailed_route -output_drc $reports/a1_route_drc.rpt -output_maze $a1_dir/a1_maze.log \
  -droute_end_iter 64 -verbose 1
puts "A1 ECO detailed route: [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $reports/a1_route_antennas.rpt

# Nothing placed may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [master_of $inst]]
  if {![dict exists $placed $name]} {
    puts "A1 ECO FAIL added cell $name"
    incr changed
  } elseif {[dict get $placed $name] ne $now} {
    puts "A1 ECO FAIL $name was [dict get $placed $name], is $now"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  puts "A1 ECO FAIL [expr {[dict size $placed] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed || ![design_is_routed]} {
  puts "A1 ECO FAIL $changed placement changes, routed: [design_is_routed]"
  exit 1
}

global_connect
write_db $a1_dir/6_final.odb

# Views as in the final stage
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $a1_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $a1_dir/6_final.v -remove_cells $physical

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $a1_dir/6_final.spef

puts "A1 ECO done in [expr {[clock seconds] - $started}] s"
