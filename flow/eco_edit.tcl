# Post-route repair, one edit part a session: the clock edits, the data
# repair (slew, setup by sizing, hold), and the finish (filler, checks,
# extraction). flow/eco.tcl runs the parts in order, and routes each edit
# in a session of its own (flow/eco_route.tcl).

source flow/setup.tcl
set part $::env(ECO_PART)
set step $::env(ECO_STEP)
set input $::env(FLOW_DIR)/$::env(ECO_INPUT)
if {$part ni {clock repair branch finish}} {
  error "ECO: unknown part $part"
}
load_stage_corners $input {slow SS typical TT fast FF}
set ::clock_tree_built 1

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted parasitics for every corner
proc read_extraction {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# Register clock pins over the limit at the typical corner
proc slow_clock_pins {limit} {
  set typical [sta::find_scene typical]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [$vertex slew_scenes_string rise_fall $typical max 0 2]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Pins over their slew limit at any corner, each with its limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    dict set found $pin $limit
  }
  return $found
}

# A buffer of its own for some loads of one net, placed among them
set ::split_index 0
proc split_loads {pins buffer prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net_name [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]/[[$iterm getMTerm] getName]
  }
  set count [llength $pins]
  incr ::split_index
  insert_buffer -buffer_cell $buffer -net $net_name -load_pins $loads \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name ${prefix}_$::split_index -net_name ${prefix}_net_$::split_index
  return [$iterm getNet]
}

proc report_state {stage} {
  set report $::env(FLOW_DIR)/reports/5_eco_$stage.rpt
  report_wns > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  foreach corner [sta::scenes] {
    puts "$stage, corner $corner:"
    report_checks -path_delay min_max -group_path_count 1 -format end -scenes $corner
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits \
      -scenes $corner >> $report
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits -scenes $corner
    set text [sta::redirect_string_end]
    puts "  [regexp -all -line {\(VIOLATED\)$} $text] slew violations"
  }
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  set clock_pins [slow_clock_pins 60]
  set file [open $report a]
  puts $file "\nRegister clock pins over 60 ps at the typical corner: [llength $clock_pins]"
  foreach entry $clock_pins {
    puts $file "  [get_full_name [lindex $entry 0]] [lindex $entry 1] ps"
  }
  close $file
  puts "  [llength $clock_pins] register clock pins over 60 ps at the typical corner[expr {[llength $clock_pins] ? ", worst [lindex $clock_pins 0 1] ps" : ""}]"

  # register clock arrivals at the slow corner, by clock
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[ord::get_db] findMaster [get_name [[$pin instance] cell]]] isBlock]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    dict lappend arrivals $clock [expr {[$path arrival] * 1e12}]
  }
  dict for {clock values} $arrivals {
    set sorted [lsort -real $values]
    puts [format "  %s: %d register clock pins, arrival %.1f / %.1f / %.1f ps (min / mean / max), spread %.1f ps" \
      $clock [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] \
      [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  report_wns
  report_tns
  report_worst_slack -min
}

# Hold padding on a path's own branch
# pad_hold delays a hold endpoint at its data pin, which every path to it
# shares. On the result slice the short paths from m_axis_result_tready
# reach a data pin through other gates than its long paths, so the delay
# buffers go on the input pin of the short path that has the most setup
# slack. The path's pins are kept before any slack is read, since a new
# search frees the paths that find_timing_paths returned.
proc pad_hold_branches {margin setup_margin buffer fast_delay slow_delay} {
  sta::find_timing
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set hold [expr {[$path_end slack] * 1e12}]
    set pins {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
      lappend pins $pin
    }
    lappend endpoints [list $hold $pins]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set padded 0
  set short 0
  foreach endpoint $endpoints {
    lassign $endpoint hold pins
    set wanted [expr {int(ceil(($margin - $hold) / $fast_delay))}]
    set best ""
    set best_allowed 0
    foreach pin $pins {
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} {
        set setup 1e6
      }
      set allowed [expr {int(floor(($setup - $setup_margin) / $slow_delay))}]
      if {$allowed > $best_allowed} {
        set best $pin
        set best_allowed $allowed
      }
    }
    set count [expr {min($wanted, $best_allowed)}]
    if {$count < $wanted} {
      incr short
    }
    if {$count < 1} continue
    set inst_name [get_full_name [$best instance]]
    set escaped [string map {[ \\[ ] \\]} $inst_name]
    set load $escaped/[string range [get_full_name $best] [string length $inst_name]+1 end]
    lassign [[$block findInst $escaped] getLocation] x y
    puts [format "ECO: hold %.1f ps, %d buffers at %s" $hold $count [get_full_name $best]]
    for {set k 0} {$k < $count} {incr k} {
      incr ::hold_pad_index
      insert_buffer -buffer_cell $buffer -net [get_full_name [$best net]] -load_pins [list $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_branch_$::hold_pad_index -net_name hold_branch_net_$::hold_pad_index
      incr added
    }
    incr padded
  }
  puts "Hold padding on branches: [llength $endpoints] endpoints under $margin ps,\
    $padded padded with $added buffers, $short limited by setup"
  return $added
}

# Legalize the new and resized cells only, then route every net whose pins
# changed or that touches such a cell.
proc route_prepare {step} {
  set block [ord::get_db_block]
  set reports $::env(FLOW_DIR)/reports
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed_cells $name] && [dict get $::routed_cells $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO: $step, [llength $changed] new or resized cells"

  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::routed_nets $name] || [dict get $::routed_nets $name] ne [net_pins $net]} {
      dict set rerouted $name $net
    }
    # A hold buffer put in and taken out again leaves the net's pins as
    # they were but its wire gone (run rel6b, five nets in round 4).
    if {[$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
      dict set rerouted $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $step, [dict size $rerouted] nets to route again"

  # Local congestion is left to the detailed route, whose violations the
  # route part counts. In run rel10 the incremental route of 798 nets
  # stopped with GRT-0116; allowed through, the detailed route of the
  # same edits ended with 0 violations.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_${step}_congestion.rpt
  check_placement -verbose

  # The detailed route runs in a session of its own (flow/eco.tcl), since
  # in run rel2 every route that followed a DRT-1231 in the same session
  # stopped with violations that no further route removed.
  write_db $::env(FLOW_DIR)/5_eco_${step}_grt.odb
  set stream [open $::env(FLOW_DIR)/5_eco_${step}_grt.count w]
  puts $stream "[llength $changed] [dict size $rerouted]"
  close $stream
}


# Cells and nets as routed, to find what an edit changed
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set block [ord::get_db_block]
  set ::routed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::routed_cells [$inst getName] [[$inst getMaster] getName]
  }
  set ::routed_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::routed_nets [$net getName] [net_pins $net]
    }
  }
}

# Clock edits
if {$part eq "clock"} {
read_extraction $input [file rootname $input].spef
report_state before

# The clock nets are edited, routed and extracted first, so that hold
# repair sees the new clock arrivals with their wires.
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
remove_fillers
snapshot
global_route -start_incremental

# Clock balancing by size
# The tree stage balances on wires estimated on M5, and the extracted
# layout moves whole groups apart (run tree6: group means from 553 to
# 606 ps, 75 ps of register skew). Here every buffer and gate of a clock
# tree, top down, is tried at each size of its family, and keeps the size
# that brings the clock pins below it closest to the clock's median
# arrival. A resized cell keeps its nets, so the timer reads every try on
# the extracted wires. Buffers are not added here: a new net has no
# parasitics until it is routed, which misled the trial eco3. A size is
# taken only for a gain of ECO_BALANCE_GAIN: the resized cell's nets are
# routed again. In run rel6b the second round took gains of 1.5 to 2.3 ps on
# cells above 1,200 clock pins, and its routed result put two ungated
# leaves 10 ps later than predicted.
if {$::env(ECO_CLOCK_BALANCE)} {
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [string match SDFH* [$master getName]]}]
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match BUF* $master]} {
    return [$inst findITerm Y]
  }
  return "NULL"
}

proc rise_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "ECO: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Tree cells with the clock pins below each
set tree_cells {}
set below [dict create]
set children [dict create]
foreach inst [$block getInsts] {
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  lappend tree_cells $inst
  set sinks {}
  set kids {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[clock_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[clock_output [$iterm getInst]] ne "NULL" && [[clock_output [$iterm getInst]] getNet] ne "NULL"} {
      lappend kids [$iterm getInst]
    }
  }
  dict set below $inst $sinks
  dict set children $inst $kids
}
proc sinks_below {inst} {
  global below children
  set sinks [dict get $below $inst]
  foreach kid [dict get $children $inst] {
    lappend sinks {*}[sinks_below $kid]
  }
  return $sinks
}

# Top down: a cell's depth is its number of tree cells above it
set depth [dict create]
proc depth_of {inst} {
  global depth
  if {[dict exists $depth $inst]} {
    return [dict get $depth $inst]
  }
  set level 0
  set input [single_input $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  }
  foreach candidate [[$input getNet] getITerms] {
    if {[$candidate isOutputSignal] && [clock_output [$candidate getInst]] ne "NULL"} {
      set level [expr {[depth_of [$candidate getInst]] + 1}]
    }
  }
  dict set depth $inst $level
  return $level
}

# The registers' and macros' arcs are switched off while the sizes are
# tried, so that a try times the clock tree below the cell and not the data
# paths that it launches.
set launch_cells [get_lib_cells {*/SDFH* */DLL*}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend launch_cells {*}[get_lib_cells */[[$inst getMaster] getName]]
  }
}
set_disable_timing $launch_cells
sta::find_timing
set targets [dict create]
set clock_sinks [dict create]
foreach inst $tree_cells {
  foreach iterm [dict get $below $inst] {
    set clock [lindex [trace_to_port $iterm] 0]
    dict set clock_sinks $clock [$iterm getInst] $iterm
  }
}
dict for {clock sinks} $clock_sinks {
  set values [lsort -real [lmap iterm [dict values $sinks] {rise_arrival $iterm}]]
  dict set targets $clock [lindex $values [expr {[llength $values] / 2}]]
  puts [format "ECO: %s, %d clock pins, %.1f / %.1f / %.1f ps (min / median / max)" $clock [llength $values] \
    [lindex $values 0] [dict get $targets $clock] [lindex $values end]]
}

proc deviation {sinks target} {
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, abs([rise_arrival $iterm] - $target))}]
  }
  return $worst
}

# Highest slew at the typical corner on the cell's input and output nets
proc cell_slew {inst} {
  set typical [sta::find_scene typical]
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew_scenes_string rise_fall $typical max 0 2])}]
    }
  }
  return $worst
}

set resized 0
set tried 0
set balance_start [clock seconds]
foreach inst [lsort -command {apply {{a b} {expr {[depth_of $a] - [depth_of $b]}}}} $tree_cells] {
  set sinks [sinks_below $inst]
  if {![llength $sinks]} continue
  set clock [lindex [trace_to_port [lindex $sinks 0]] 0]
  # the trunk and the cells that carry most of a clock move it all
  if {[llength $sinks] > [dict size [dict get $clock_sinks $clock]] / 2} continue
  set target [dict get $targets $clock]
  set before [deviation $sinks $target]
  if {$before <= $::env(ECO_BALANCE_WINDOW)} continue

  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|ICG)x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} continue
  set family [expr {[string match ICG* $size] ? $::env(CLOCK_GATE_SIZES) : $::env(ECO_BALANCE_BUFFERS)}]
  set best $size
  set best_deviation $before
  foreach candidate $family {
    if {$candidate eq $size} continue
    replace_cell [$inst getName] $candidate$suffix
    sta::find_timing_cmd 0
    incr tried
    if {[cell_slew $inst] > $::env(ECO_BALANCE_SLEW)} continue
    set result [deviation $sinks $target]
    if {$result < $best_deviation - $::env(ECO_BALANCE_GAIN)} {
      set best $candidate
      set best_deviation $result
    }
  }
  replace_cell [$inst getName] $best$suffix
  sta::find_timing_cmd 0
  if {$best ne $size} {
    incr resized
    puts [format "ECO: %-50s %s -> %s, %4d clock pins, %5.1f -> %5.1f ps from %.1f" \
      [$inst getName] $size $best [llength $sinks] $before $best_deviation $target]
  }
}

# Port register groups
# A port budget counts from the clock's mean arrival, and the tree stage
# pads each port group to it on estimated wires. In run rel10 the route
# left the result slice's group port_clock_20 33 ps before the mean, which
# its input paths from m_axis_result_tready lost, and sizing alone cannot
# move a group that far. So in the first round a group more than
# BALANCE_STEP early gets balance buffers at its buffer's input, and the
# second round sizes them on their routed wires. The new nets have no
# parasitics yet, so the timer would see each buffer as about 4 to 10 ps.
# Once routed, each added 22 to 29 ps in a trial on rel10's routed
# database (9 buffers on 5 groups), so the count is the early time over
# 22 ps, rounded, which leaves a group late rather than early.
set port_buffer_ps 22.0
if {$step eq "clock"} {
  set delay_master [[ord::get_db] findMaster $::env(BALANCE_BUFFER)_ASAP7_75t_$flavour]
  set micron [$block getDbUnitsPerMicron]
  set port_padding 0
  foreach buffer [$block getInsts] {
    if {![string match port_clock_* [$buffer getName]]} continue
    set pins [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set clock [lindex [trace_to_port [lindex $pins 0]] 0]
    set arrivals [lmap iterm [dict values [dict get $clock_sinks $clock]] {rise_arrival $iterm}]
    set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set mean [expr {[tcl::mathop::+ {*}[lmap iterm $pins {rise_arrival $iterm}]] / [llength $pins]}]
    if {$clock_mean - $mean <= $::env(BALANCE_STEP)} continue

    set count [expr {round(($clock_mean - $mean) / $port_buffer_ps)}]
    lassign [$buffer getLocation] x y
    for {set chain 0} {$chain < $count} {incr chain} {
      insert_buffer -buffer_cell [$delay_master getName] -net [[[$buffer findITerm A] getNet] getName] \
        -load_pins [list [$buffer getName]/A] -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name port_delay_[incr port_padding] -net_name port_delay_net_$port_padding
    }
    puts [format "ECO: %-16s %3d clock pins, mean %6.1f ps against %6.1f, %d balance buffers" \
      [$buffer getName] [llength $pins] $mean $clock_mean $count]
  }
  sta::find_timing_cmd 0
  puts "ECO: $port_padding balance buffers on port groups"
}

unset_disable_timing $launch_cells
puts "ECO: clock balancing, $resized of [llength $tree_cells] tree cells resized, $tried sizes tried in [expr {[clock seconds] - $balance_start}] s"
report_state balanced
}

# Clock nets
# repair_design leaves clock nets alone. A clock gate whose output breaks
# the slew limit at any corner is sized up one step. A register clock pin
# over CLOCK_PIN_SLEW at the typical corner sits at the far end of a long
# leaf wire, so it gets a small buffer of its own beside it, which also
# clocks it a buffer's delay later.
dict for {pin_name limit} [slew_violators] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[^_]+)(_ASAP7_75t_.*)$} $master -> size suffix]} {
    puts "ECO: clock pin $pin_name over its slew limit, driven by $master, is left"
    continue
  }
  set index [lsearch $::env(CLOCK_GATE_SIZES) $size]
  if {$index < 0 || $index + 1 >= [llength $::env(CLOCK_GATE_SIZES)]} continue
  set larger [lindex $::env(CLOCK_GATE_SIZES) $index+1]$suffix
  replace_cell [$inst getName] $larger
  puts "ECO: [$inst getName] $master -> $larger for the slew at $pin_name"
}

set clock_nets [dict create]
foreach entry [slow_clock_pins $::env(CLOCK_PIN_SLEW)] {
  lassign $entry pin slew
  set net [get_nets -of_objects $pin]
  dict lappend clock_nets [get_full_name $net] $pin
  puts "ECO: clock pin [get_full_name $pin] $slew ps at the typical corner, on [get_full_name $net]"
}
dict for {net_name pins} $clock_nets {
  set new_net [split_loads $pins $::env(CLOCK_PIN_BUFFER)_ASAP7_75t_$flavour clock_pin]
  $new_net setSigType CLOCK
}
puts "ECO: [dict size $clock_nets] clock pin buffers"

route_prepare $step
}

# Data repair, setup and hold
if {$part eq "repair"} {
read_extraction $input [file rootname $input].spef
report_state before_$step

# From the third round on, a round runs only while the extracted layout
# still misses hold, slew or capacitance at some corner, or has less setup
# slack than the repair's own margin. In run rel6c the stage stopped at +0.63 ps
# of setup, which sign-off read as -0.05 ps.
if {$::env(ECO_ROUND) > 2} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set electrical [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "ECO: %s, setup %.2f ps, hold %.2f ps, %d slew or capacitance violations" $step $setup $hold $electrical]
  if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && $electrical == 0} {
    puts "ECO: $step, nothing to repair"
    file copy -force $input $::env(FLOW_DIR)/5_eco_${step}_grt.odb
    set stream [open $::env(FLOW_DIR)/5_eco_${step}_grt.count w]
    puts $stream "0 0"
    close $stream
    exit 0
  }
}
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
snapshot
global_route -start_incremental

# Slew, capacitance and fanout
# Case analysis holds scan_en and test_mode, and is lifted for this repair
# as in the tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_parasitic_annotation

# repair_design judges the loads of a net only at the corner where its
# driver is slowest, and so left 15 loads of one net that miss only at the
# fast corner. On such a net, the loads within the slew margin of their
# limit get a buffer of their own.
set data_nets [dict create]
dict for {pin_name limit} [slew_violators] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || [sta::is_clock $pin]} continue
  set net [get_nets -of_objects $pin]
  dict set data_nets [get_full_name $net] [list $net $limit]
}
dict for {net_name entry} $data_nets {
  lassign $entry net limit
  set threshold [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $load slew_max] > $threshold} {
      lappend far $load
    }
  }
  if {![llength $far]} continue
  split_loads $far $::env(SLEW_SPLIT_BUFFER)_ASAP7_75t_$flavour load_slew
  puts "ECO: [llength $far] loads of $net_name over [format %.0f $threshold] ps moved to a buffer of their own"
}

# Hold buffers that setup can no longer afford
# A hold buffer from an earlier stage can sit on a path that the clock edits
# have since made short of setup and long enough for hold. In run rel9,
# hold11931 (34 ps at SS, put in at global route) lay on the path from
# m_axis_result_tready to result_tdata[59], which then missed setup by
# 17.5 ps, while the hold paths through it had 45.5 ps at FF. Such a buffer
# is taken out where every hold path through it keeps HOLD_MARGIN without
# its delay, taken from its earliest arrivals. The names are collected
# first, since a query of hold slack searches again and frees the paths that
# find_timing_paths returned.
sta::find_timing
set candidates {}
set path_ends {}
if {![info exists ::env(ECO_KEEP_HOLD)] || !$::env(ECO_KEEP_HOLD)} {
  set path_ends [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                   -group_path_count 1000 -endpoint_path_count 1]
}
foreach path_end $path_ends {
  foreach pin [[$path_end path] pins] {
    # a port pin's instance stops the timer, so names are matched instead
    if {[regexp {^(hold(?:_pad_)?[0-9]+)/Y$} [get_full_name $pin] -> inst_name] && $inst_name ni $candidates} {
      lappend candidates $inst_name
    }
  }
}
# One at a time and timed again after each, since buffers in series on one
# path each see the hold slack that the others leave (rel10: hold7851 and
# hold7852, 9.1 and 8.0 ps, each passed alone against 22.4 and 24.0 ps).
set removed {}
set kept 0
foreach inst_name $candidates {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set input [get_pins $inst_name/A]
  set output [get_pins $inst_name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set arrivals {}
    foreach pin [list $input $output] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
      if {$path ne "NULL"} {
        lappend arrivals [$path arrival]
      }
    }
    if {[llength $arrivals] == 2} {
      set delay [expr {max($delay, ([lindex $arrivals 1] - [lindex $arrivals 0]) * 1e12)}]
    }
  }
  set hold [get_property $output slack_min]
  set free [expr {$hold - $delay >= $::env(HOLD_MARGIN)}]
  puts [format "ECO: %s, hold buffer %s on a setup path, hold %.1f ps through it, delay %.1f ps, %s" \
    $step $inst_name $hold $delay [expr {$free ? "removed" : "kept"}]]
  if {$free} {
    # remove_buffers with no names takes out every buffer, the clock tree too
    remove_buffers $inst_name
    sta::find_timing
    lappend removed $inst_name
  } else {
    incr kept
  }
}
puts "ECO: $step, [llength $removed] of [expr {[llength $removed] + $kept}] hold buffers on setup paths removed"

# Setup by sizing only
# Run rel2's routed layout missed setup by 34 ps on 14 endpoints, most
# behind the placement's buffer chain from u_cfar_detector.report_index.
# On that database, sizing, Vt swaps and pin swaps alone closed it with 14
# cells resized, which keeps the new wiring small. No buffers are added or
# removed here.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,vt_swap,swap \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Setup by buffering, from the third round on
# In run rel20 sizing alone left the paths from m_axis_result_tready to the
# result slice's load enables 9 to 12 ps short in rounds 3 and 4, as the
# port net's fanout tree was not rebuilt. Where the sizing leaves a miss,
# buffering and gate cloning are allowed too, except in the last round after
# the branch rounds, since a cloned gate made new short paths there.
if {$::env(ECO_ROUND) > 2 && $step ne "last" && [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
  puts [format "ECO: %s, %.2f ps of setup after sizing, buffering allowed" $step [sta::worst_slack -max]]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}

# Hold
# From the third round on, the endpoints that the extracted layout leaves
# under the margin get delay buffers of their own first. In run rel20 the
# hold repair of rounds 3 and 4 read the path from scan_in[6] to the first
# flop of chain 6 as met after its edits, and every extraction after them
# read it 2.67 ps short again.
if {$::env(ECO_ROUND) > 2} {
  pad_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $::env(HOLD_BUFFER) \
    $::env(HOLD_FAST_DELAY) $::env(HOLD_SLOW_DELAY)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
for {set round 0} {$round < 3} {incr round} {
  if {![pad_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $::env(HOLD_BUFFER) \
          $::env(HOLD_FAST_DELAY) $::env(HOLD_SLOW_DELAY)]} break
}

route_prepare $step
}

# Hold on the short paths' own branches, where the rounds left a miss
if {$part eq "branch"} {
read_extraction $input [file rootname $input].spef
report_state before_$step
set hold [sta::worst_slack -min]
puts [format "ECO: branch, hold %.2f ps" $hold]
if {$hold >= 0} {
  puts "ECO: branch, nothing to repair"
  file copy -force $input $::env(FLOW_DIR)/5_eco_${step}_grt.odb
  set stream [open $::env(FLOW_DIR)/5_eco_${step}_grt.count w]
  puts $stream "0 0"
  close $stream
  exit 0
}
snapshot
global_route -start_incremental
pad_hold_branches $::env(HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(HOLD_BUFFER) \
  $::env(HOLD_FAST_DELAY) $::env(HOLD_SLOW_DELAY)
route_prepare $step
}

# Filler, checks and the extracted result
if {$part eq "finish"} {
check_antennas -report_file $reports/5_eco_antennas.rpt

# Filler and decap
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set fill_flavour [string map {VT ""} $vt]
  foreach name $::env(FILL_MASTERS) {
    lappend fillers ${name}_ASAP7_75t_$fill_flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set problems [check_design_rules]
if {$problems} {
  error "ECO: $problems unplaced instances, unconnected supplies or illegal macros"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

write_db $::env(FLOW_DIR)/5_2_eco.odb
read_extraction $::env(FLOW_DIR)/5_2_eco.odb $::env(FLOW_DIR)/5_eco.spef
report_state after
report_design_area

write_db $::env(FLOW_DIR)/5_eco.odb
}
