# Clock trees: trunks from the south pins, register trees, SRAM clocks, repair

source flow/setup.tcl
load_stage_corners $::env(FLOW_DIR)/3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set suffix _ASAP7_75t_$flavour

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "CTS: port $name is not placed"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# The tree builder would put the macros on a tree of their own and clock
# them early. They come off the clock here and are hung on the register
# tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[lindex [trace_to_port $iterm] 0] ne "clk"} continue
    if {$net ne [port_net clk]} {
      error "CTS: [$inst getName]/[[$iterm getMTerm] getName] is clocked behind a gate or buffer"
    }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "CTS: [llength $sram_pins] SRAM clock pins taken off clk"

# Clock gates
# The gate wrappers map to ICGx1, whose output took 80 ps at SS into the
# first buffer of a gated tree. Every gate is sized up in its own flavour.
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^ICGx[0-9]+} $name $::env(CLOCK_GATE_SIZE) bigger] || $bigger eq $name} continue
  $inst swapMaster [$db findMaster $bigger]
  incr resized
}
puts "CTS: $resized clock gates sized to $::env(CLOCK_GATE_SIZE)"

# Trunks
# Each clock runs from its pin on the south edge to the middle of its
# registers as a chain of strong buffers no more than TRUNK_STEP apart, up
# first and then across. The tree builder starts from the trunk's last net.
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)$suffix]
set step [micron $::env(TRUNK_STEP)]
set core [$block getCoreArea]
set trunk_nets {}

foreach clock {clk axi_clk} {
  set net [port_net $clock]
  set sinks {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {round($sum_x / [llength $sinks])}]
  set end_y [expr {round($sum_y / [llength $sinks])}]
  lassign [port_location $clock] start_x start_y
  set start_y [expr {max($start_y, [$core yMin])}]

  # points along the path, up then across
  set rise [expr {$end_y - $start_y}]
  set run [expr {$end_x - $start_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set travel [expr {double($length) * $k / $count}]
    if {$travel <= abs($rise)} {
      set x $start_x
      set y [expr {$start_y + ($rise < 0 ? -$travel : $travel)}]
    } else {
      set x [expr {$start_x + ($run < 0 ? -1 : 1) * ($travel - abs($rise))}]
      set y $end_y
    }
    lappend points [list [expr {round($x)}] [expr {round($y)}]]
  }

  foreach iterm $sinks {
    $iterm disconnect
  }
  set input_net $net
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_master ${clock}_trunk_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set input_net [odb::dbNet_create $block ${clock}_trunk_net_$index]
    $input_net setSigType CLOCK
    [$buffer findITerm Y] connect $input_net
    incr index
  }
  # The clock gates hang on the trunk end, and the ungated registers on a
  # buffer of their own beside it. With both on one net the tree builder
  # put the gates at its leaf level, under the ungated registers' tree, and
  # every gated tree then started five levels down.
  set gates {}
  set ungated {}
  foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend ungated $iterm
    }
  }
  foreach iterm $gates {
    $iterm connect $input_net
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $ungated {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $trunk_master ${clock}_ungated]
  $buffer setLocation [expr {round($sum_x / [llength $ungated])}] [expr {round($sum_y / [llength $ungated])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set ungated_net [odb::dbNet_create $block ${clock}_ungated_net]
  $ungated_net setSigType CLOCK
  [$buffer findITerm Y] connect $ungated_net
  foreach iterm $ungated {
    $iterm connect $ungated_net
  }
  lappend trunk_nets [$input_net getName]
  puts "CTS: $clock trunk of $count buffers over [format %.1f [expr {double($length) / [$block getDbUnitsPerMicron]}]] um to ([format %.1f [expr {double($end_x) / [$block getDbUnitsPerMicron]}]], [format %.1f [expr {double($end_y) / [$block getDbUnitsPerMicron]}]]) um, [llength $gates] clock gates and [llength $ungated] ungated loads"
}
global_connect
detailed_placement

# Register trees
# The clock wire is estimated on M5, where the tree's long wires run, in
# place of the platform's mean clock layer value (51 ohm/um against 19).
set_wire_rc -clock -layer M5
set buffers [lmap name $::env(CTS_BUFFERS) {string cat $name $suffix}]
clock_tree_synthesis \
  -root_buf [lindex $buffers end] \
  -buf_list $buffers \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -apply_ndr none

# SRAM clocks on the register tree
# Each macro clock pin gets a buffer of its own beside the pin, driven from
# the tree SRAM_HANG_LEVELS above the nearest ungated leaf buffer. Hung at
# the leaves' own level, the macros came 40 to 80 ps after their registers,
# which the fakeram inputs' 50 ps of hold then had to make up with buffers.
# An earlier macro clock also gives its read data more time.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [single_input $inst]
    if {$iterm eq "NULL"} { return 0 }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
      return 0
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ungated $inst]} {
    lappend leaves [concat [iterm_location $output] [list $inst]]
  }
}
puts "CTS: [llength $leaves] ungated clk leaf buffers"

set sram_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)$suffix]
foreach iterm $sram_pins {
  lassign [iterm_location $iterm] pin_x pin_y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign $leaf x y inst
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set tap $nearest
  for {set level 0} {$level < $::env(SRAM_HANG_LEVELS)} {incr level} {
    set driver "NULL"
    foreach candidate [[[$tap findITerm A] getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set tap $driver
  }
  set macro [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_master sram_clock_${macro}_$pin]
  set box [[$iterm getInst] getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2
               ? [$box xMin] - [micron [expr {$::env(MACRO_HALO) + 1.0}]]
               : [$box xMax] + [micron $::env(MACRO_HALO)]}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$tap findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_net_${macro}_$pin]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "CTS: $macro/$pin from the input of [$tap getName], above leaf [$nearest getName] [format %.1f [expr {double($best) / [$block getDbUnitsPerMicron]}]] um away"
}
global_connect
detailed_placement

# Clock cells under the straps
# A clock buffer draws several times the current of a logic cell, and the
# M1 and M2 rails feed it from the nearest M5 straps, up to 5.4 um away at
# the end of a row beside a macro. Every clock buffer and gate is moved
# under the nearest core M5 strap of its row. In a static drop run on the
# tree database this took the worst drop from 1.69% to 0.81% on VDD.
proc snap_clock_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDX] > [micron [expr {2 * $::env(PDN_STRAP_WIDTH)}]]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} continue
    lassign [$inst getLocation] x y
    set center [expr {$x + [$master getWidth] / 2}]
    set nearest ""
    foreach strap $straps {
      lassign $strap strap_x bottom top
      if {$y < $bottom || $y > $top} continue
      if {$nearest eq "" || abs($strap_x - $center) < abs($nearest - $center)} {
        set nearest $strap_x
      }
    }
    if {$nearest eq "" || abs($nearest - $center) > [micron $::env(PDN_STRAP_PITCH)]} continue
    set target [expr {$nearest - [$master getWidth] / 2}]
    set target [expr {[$core xMin] + round(double($target - [$core xMin]) / $site) * $site}]
    $inst setPlacementStatus PLACED
    $inst setLocation $target $y
    incr moved
  }
  puts "CTS: $moved clock cells moved under the M5 straps"
}

snap_clock_cells
detailed_placement

# Latency balancing
# The tree builder clocks the gates from a macro tree of their own and then
# builds each gated tree below its gate, so the gated registers arrive about
# 200 ps after the ungated ones, and small gated trees earlier than large
# ones. Every group of registers behind one gate, and the ungated group of
# each clock, gets a chain of buffers at its entry until its mean arrival is
# within BALANCE_STEP of the latest group.
estimate_parasitics -placement

proc rise_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "CTS: no clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# The gate or trunk end that a clock pin hangs from, through buffers
proc group_entry {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[regexp {^(axi_)?clk_trunk_net_[0-9]+$} [$net getName]]} {
      return [list [$net getName] $iterm]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] [$inst findITerm CLK]]
    }
    set iterm [single_input $inst]
    set net [$iterm getNet]
  }
  return {}
}

set members [dict create]
set entries [dict create]
set clocks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [group_entry $clock_pin] group entry
  if {$group eq ""} {
    error "CTS: the clock of [$inst getName] traces to no gate or trunk"
  }
  dict lappend members $group $clock_pin
  # the ungated group enters where its tree leaves the trunk
  if {[regexp {_trunk_net_[0-9]+$} $group]} {
    dict lappend entries $group $entry
  } else {
    dict set entries $group [list $entry]
  }
  dict set clocks $group [lindex [trace_to_port $clock_pin] 0]
}

proc group_mean {group} {
  global members
  sta::find_timing
  set sum 0.0
  foreach iterm [dict get $members $group] {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  return [expr {$sum / [llength [dict get $members $group]]}]
}

# Clock roots and ungated entries
# The tree builder also builds a tree on the trunk end, so a delay at the
# trunk end's load moves every group of its clock (in run rel5 two for clk
# and eleven for axi_clk). The ungated group enters at its own buffer, and
# a whole clock is delayed at the root of that tree.
set roots [dict create]
dict for {group pins} $entries {
  if {![regexp {_trunk_net_[0-9]+$} $group]} continue
  set clock [dict get $clocks $group]
  set ungated_buffer [$block findInst ${clock}_ungated]
  if {$ungated_buffer eq "NULL"} {
    error "CTS: ${clock}_ungated is gone after the tree"
  }
  dict set entries $group [list [$ungated_buffer findITerm A]]
  set loads {}
  foreach iterm [[$block findNet $group] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    dict set roots $clock [lindex $loads 0]
  }
}

set delay_master $::env(BALANCE_BUFFER)$suffix
# One target for both clocks, since the top aligns their rising edges at
# the pins and the paths between them are single-cycle paths.
set goal 0.0
dict for {group clock} $clocks {
  set mean [group_mean $group]
  dict set means $group $mean
  set goal [expr {max($goal, $mean)}]
}
set added 0

proc delay_pin {iterm name} {
  global added delay_master block
  lassign [iterm_location $iterm] x y
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $delay_master -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name ${name}_[incr added] -net_name ${name}_net_$added
}

proc clock_latest {clock} {
  global clocks
  set latest 0.0
  dict for {group group_clock} $clocks {
    if {$group_clock eq $clock} {
      set latest [expr {max($latest, [group_mean $group])}]
    }
  }
  return $latest
}

# whole clocks first, up to the latest group of either
dict for {clock root} $roots {
  set latest [clock_latest $clock]
  set before $latest
  set chain 0
  while {$goal - $latest > $::env(BALANCE_STEP) && $chain < 40} {
    delay_pin $root balance
    incr chain
    set latest [clock_latest $clock]
  }
  puts [format "CTS: %-7s latest group %6.1f -> %6.1f ps, %2d buffers at the root" $clock $before $latest $chain]
}
dict for {group clock} $clocks {
  dict set means $group [group_mean $group]
}

dict for {group clock} $clocks {
  set mean [dict get $means $group]
  set before $mean
  set chain 0
  while {$goal - $mean > $::env(BALANCE_STEP) && $chain < 40} {
    set step {}
    foreach iterm [dict get $entries $group] {
      delay_pin $iterm balance
      # insert_buffer ignores the name on a net with a single load (RSZ-0069)
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend step [$candidate getInst]
        }
      }
    }
    set padded [group_mean $group]
    # A step that overshoots the goal by more than it gains is taken back,
    # and the leaf balancing below pads that group's leaves in finer steps.
    if {$padded - $goal > $goal - $mean} {
      foreach buffer $step {
        set upper [[$buffer findITerm A] getNet]
        set lower [[$buffer findITerm Y] getNet]
        foreach iterm [$lower getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upper
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lower
      }
      estimate_parasitics -placement
      set mean [group_mean $group]
      break
    }
    incr chain
    set mean $padded
  }
  puts [format "CTS: %-46s %-7s %5d registers, mean arrival %6.1f -> %6.1f ps, %2d buffers" \
    $group $clock [llength [dict get $members $group]] $before $mean $chain]
}
puts "CTS: $added balancing buffers"
global_connect
detailed_placement

# Leaf balancing
# The group means match, but inside a group the tree builder's leaves spread
# by about 80 ps. Every leaf net (a buffer driving registers or an SRAM clock
# pin) is brought to the LEAF_TARGET quantile of all leaves, one delay buffer
# at its driver's input per round: a leaf more than BALANCE_STEP early gets
# one more, and one more than BALANCE_STEP late loses its last. A delay
# buffer takes 20 ps into a small leaf buffer and 45 ps into a BUFx24, so
# counting them out ahead overshot the small leaves.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] || [$master isBlock]} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      # A branch net that also clocks a few registers: a delay here would
      # move its whole subtree. The tree builder's dummy loads (clkload*)
      # drive no net and are no branch, and half the leaves carry one.
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return {}
        }
      }
    }
  }
  return $sinks
}

proc input_driver {inst} {
  foreach candidate [[[$inst findITerm A] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return "NULL"
}

set leaf_padding 0
for {set round 0} {$round < $::env(LEAF_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  sta::find_timing
  set leaf_means {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [rise_arrival $iterm]}]
    }
    lappend leaf_means [list $inst [expr {$sum / [llength $sinks]}]]
  }
  set sorted [lsort -real -index 1 $leaf_means]
  # the target is set once, or it climbs with every padded leaf
  if {$round == 0} {
    set target [lindex $sorted [expr {int($::env(LEAF_TARGET) * ([llength $sorted] - 1))}] 1]
  }
  set padded 0
  set trimmed 0
  set late {}
  foreach leaf $leaf_means {
    lassign $leaf inst mean
    set input [$inst findITerm A]
    if {$target - $mean > $::env(BALANCE_STEP)} {
      lassign [iterm_location $input] x y
      insert_buffer -buffer_cell $delay_master -net [[$input getNet] getName] -load_pins [list [$inst getName]/A] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name leaf_delay_[incr added] -net_name leaf_delay_net_$added
      incr padded
      incr leaf_padding
    } elseif {$mean - $target > $::env(BALANCE_STEP)} {
      lappend late $inst
    }
  }
  # Trimmed after the round's insertions: a buffer inserted on a net that
  # the database edits below have changed stops the estimator (EST-0104).
  foreach inst $late {
    set input [$inst findITerm A]
    set delay [input_driver $inst]
    if {$delay eq "NULL" || ![string match leaf_delay_* [$delay getName]]} continue
    set upper [[$delay findITerm A] getNet]
    set lower [[$delay findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $lower
    $input connect $upper
    incr trimmed
    incr leaf_padding -1
  }
  puts [format "CTS: leaf round %d, %d leaves, target %.1f ps (first %.1f, last %.1f), %d padded, %d trimmed" \
    $round [llength $sorted] $target [lindex $sorted 0 1] [lindex $sorted end 1] $padded $trimmed]
}
puts "CTS: $leaf_padding leaf delay buffers"

# Port registers
# Port budgets count from the mean clock arrival, so a port register must be
# clocked near it at every corner. The registers that a port reaches, or that
# reach a port, move from their leaf to a buffer of their own driven from the
# level above the leaf, which clocks them early, and the new buffer is then
# padded up to the mean arrival of all registers, after the leaf balancing
# has moved that mean.
estimate_parasitics -placement
sta::find_timing
# Found through the netlist: forward from the data inputs and back from the
# data outputs, through logic, to the first flop.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DLL|ICG)} [$master getName]]}]
}
set port_registers {}
set visited [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(s_axis_tone_t|m_axis_result_tready|s_axil_)} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $port_registers} {
          lappend port_registers $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set visited [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(s_axis_tone_t|m_axis_result_t|s_axil_)} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $port_registers} {
          lappend port_registers $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set frontier $next
}

set all_sum 0.0
set all_count 0
dict for {group clock_pins} $members {
  foreach iterm $clock_pins {
    set all_sum [expr {$all_sum + [rise_arrival $iterm]}]
    incr all_count
  }
}
set mean_arrival [expr {$all_sum / $all_count}]

set leaf_groups [dict create]
foreach inst $port_registers {
  dict lappend leaf_groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set port_buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)$suffix]
set port_groups {}
dict for {leaf_name insts} $leaf_groups {
  set leaf [$block findNet $leaf_name]
  set driver "NULL"
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[$driver findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set index [llength $port_groups]
  set buffer [odb::dbInst_create $block $port_buffer_master port_clock_$index]
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block port_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set pins {}
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    lappend pins $clock_pin
  }
  lappend port_groups [list $buffer $pins]
}
global_connect
estimate_parasitics -placement

set port_padding 0
foreach port_group $port_groups {
  lassign $port_group buffer pins
  dict set members port_group $pins
  set mean [group_mean port_group]
  set before $mean

  # up the tree while late
  set levels 1
  while {$mean - $mean_arrival > $::env(BALANCE_STEP) && $levels < 8} {
    set input [$buffer findITerm A]
    set driver "NULL"
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    incr levels
    set earlier [group_mean port_group]
    if {$mean_arrival - $earlier > $mean - $mean_arrival} {
      # one level too far; padding brings it back
      set mean $earlier
      break
    }
    set mean $earlier
  }

  set chain 0
  while {$mean_arrival - $mean > $::env(BALANCE_STEP) && $chain < 40} {
    set iterm [$buffer findITerm A]
    lassign [iterm_location $iterm] x y
    insert_buffer -buffer_cell $delay_master -net [[$iterm getNet] getName] -load_pins [list [$buffer getName]/A] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name balance_[incr added] -net_name balance_net_$added
    incr chain
    incr port_padding
    set mean [group_mean port_group]
  }
  puts [format "CTS: port registers on %-16s %3d, mean arrival %6.1f -> %6.1f ps against %6.1f, %d levels up, %2d buffers" \
    [$buffer getName] [llength $pins] $before $mean $mean_arrival $levels $chain]
}
puts "CTS: [llength $port_registers] port registers on [llength $port_groups] buffers of their own, $port_padding padding buffers"
snap_clock_cells
global_connect
detailed_placement

# Scan chains by clock leaf
# A shift link between two leaves sees the leaf skew (about 89 ps in clk)
# as hold, and the repair below pads it. Inside every run of one domain
# between its port and lockup ends, the flops are regrouped by the net on
# their CLK pin, leaves in a short path from the run's first flop and flops
# in a short path inside each leaf. The first and last flop of a run keep
# their places, since the lockup latches are clocked from the flop before
# them and placed between their two flops.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Runs of one domain from scan_in to scan_out, split at the lockup latches
proc chain_runs {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set runs {}
  set run {}
  set seen [dict create]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
          || [$inst getName] eq "scan_out_buffer_$chain"} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      error "CTS: chain $chain has [llength $next] scan loads on [$net getName]"
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      error "CTS: chain $chain comes back to [$inst getName]"
    }
    dict set seen $inst 1
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend run $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    lappend runs $run
    set run {}
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      return $runs
    }
    set net [[$inst findITerm Q] getNet]
  }
}

# Flop to flop links, those between two leaves, and their length
proc shift_links {runs} {
  set crossings 0
  set links 0
  set length 0
  foreach run $runs {
    for {set index 1} {$index < [llength $run]} {incr index} {
      set from [lindex $run [expr {$index - 1}]]
      set to [lindex $run $index]
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr crossings
      }
      incr links
      lassign [center $from] from_x from_y
      lassign [center $to] to_x to_y
      incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
  }
  return [list $crossings $links $length]
}

# Items are {x y payload}. The path starts after the point from and, when
# given, ends before the point to: nearest neighbour, then 2-opt.
proc short_path {items from {to {}}} {
  set here $from
  set path [list $from]
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - [lindex $here 0]) + abs([lindex $item 1] - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set here [lindex $items $best]
    lappend path $here
    set items [lreplace $items $best $best]
  }
  set last [expr {[llength $path] - 1}]
  if {[llength $to]} {
    lappend path $to
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set first 1} {$first < $last} {incr first} {
      for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
        lassign [lindex $path [expr {$first - 1}]] ax ay
        lassign [lindex $path $first] bx by
        lassign [lindex $path $second] cx cy
        set before [expr {abs($bx - $ax) + abs($by - $ay)}]
        set after [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$second < [llength $path] - 1} {
          lassign [lindex $path [expr {$second + 1}]] dx dy
          set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
          set after [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$after < $before} {
          set path [lreplace $path $first $second {*}[lreverse [lrange $path $first $second]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $path 1 $last]
}

proc reorder_run {run} {
  # ordering units, with each reset synchronizer's stages kept together
  set units {}
  for {set index 0} {$index < [llength $run]} {incr index} {
    set inst [lindex $run $index]
    set unit [list $inst]
    if {[regexp {^u_(clk|axi)_reset\.stages\\?\[0\\?\]} [$inst getName]]} {
      set second [lindex $run [incr index]]
      if {![regexp {^u_(clk|axi)_reset\.stages\\?\[1\\?\]} [$second getName]]} {
        error "CTS: [$inst getName] is not followed by its second stage"
      }
      lappend unit $second
    }
    lappend units $unit
  }
  if {[llength $units] < 4} {
    return $run
  }
  set first_unit [lindex $units 0]
  set last_unit [lindex $units end]

  # middle units by leaf
  set leaf_units [dict create]
  foreach unit [lrange $units 1 end-1] {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaf_units $leaf [concat [center [lindex $unit 0]] [list $unit]]
  }
  set start_leaf [[[lindex $first_unit end] findITerm CLK] getNet]
  set end_leaf [[[lindex $last_unit 0] findITerm CLK] getNet]
  set start [center [lindex $first_unit end]]
  set end [center [lindex $last_unit 0]]

  # leaf order
  set centroids [dict create]
  dict for {leaf items} $leaf_units {
    set sum_x 0
    set sum_y 0
    foreach item $items {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    dict set centroids $leaf [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
  }
  set middle {}
  dict for {leaf centroid} $centroids {
    if {$leaf ni [list $start_leaf $end_leaf]} {
      lappend middle [concat $centroid [list $leaf]]
    }
  }
  set leaves [lmap item [short_path $middle $start $end] {lindex $item 2}]
  if {[dict exists $centroids $start_leaf]} {
    set leaves [linsert $leaves 0 $start_leaf]
  }
  if {$end_leaf ne $start_leaf && [dict exists $centroids $end_leaf]} {
    lappend leaves $end_leaf
  }

  # flops inside each leaf
  set order $first_unit
  set here $start
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    set leaf [lindex $leaves $index]
    set target [expr {$index + 1 < [llength $leaves] ? [dict get $centroids [lindex $leaves [expr {$index + 1}]]] : $end}]
    foreach item [short_path [dict get $leaf_units $leaf] $here $target] {
      lappend order {*}[lindex $item 2]
      set here [lrange $item 0 1]
    }
  }
  lappend order {*}$last_unit
  if {[llength $order] != [llength $run] || [lsort $order] ne [lsort $run]} {
    error "CTS: a reordered run of [llength $run] flops holds [llength $order]"
  }
  return $order
}

if {$::env(SCAN_REORDER)} {
  set reconnected 0
  set crossings_before 0
  set crossings_after 0
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set runs [chain_runs $chain]
    set ordered [lmap run $runs {reorder_run $run}]
    foreach run $ordered {
      for {set index 1} {$index < [llength $run]} {incr index} {
        set net [[[lindex $run [expr {$index - 1}]] findITerm QN] getNet]
        set si [[lindex $run $index] findITerm SI]
        if {[$si getNet] eq $net} continue
        $si disconnect
        $si connect $net
        incr reconnected
      }
    }
    if {[chain_runs $chain] ne $ordered} {
      error "CTS: chain $chain does not follow its new order"
    }
    lassign [shift_links $runs] before links length_before
    lassign [shift_links $ordered] after links length_after
    incr crossings_before $before
    incr crossings_after $after
    puts [format "CTS: scan chain %2d, %3d flops in %d runs, %3d of %3d shift links cross leaves (%3d before), links %4.0f um (%4.0f before)" \
      $chain [llength [concat {*}$runs]] [llength $runs] $after $links $before [expr {$length_after / $microns}] [expr {$length_before / $microns}]]
  }
  puts "CTS: $reconnected scan inputs reconnected, $crossings_before shift links across leaves before and $crossings_after after"
}

# Port budgets follow the tree
# The SDC reads the mean clock arrival at the registers once the tree is
# built, so it is read again, after the parasitics. Read without them, it
# takes as reference a register that sits at the mean only without wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
write_db $::env(FLOW_DIR)/4_1_tree.odb

# Repair at both corners
# Case analysis holds scan_en and test_mode in both modes, so repair_design
# would leave their nets (10,700 scan enables) unbuffered. They are freed
# for the electrical repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -sequence $::env(REPAIR_SEQUENCE)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  for {set round 0} {$round < 3} {incr round} {
    if {![pad_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $::env(HOLD_BUFFER) \
            $::env(HOLD_FAST_DELAY) $::env(HOLD_SLOW_DELAY)]} break
    estimate_parasitics -placement
  }
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
set problems [check_design_rules]
if {$problems} {
  error "CTS: $problems unplaced instances, unconnected supplies or illegal macros"
}

# Timing at both corners
estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/4_cts_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 >> $report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary \
  > $::env(FLOW_DIR)/reports/4_cts_endpoints.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min

write_db $::env(FLOW_DIR)/4_cts.odb
