# Placement: scan flops, global placement, repair, spare groups, legalization

source flow/setup.tcl
load_stage $::env(FLOW_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Scan flops
# Yosys maps every flop to DFFHQN, and SDFH is its scan twin. Until the
# chains are stitched, SI takes the flop's own QN. That is a short path like
# a chain's, where SI on D would double the load and endpoints of every
# functional path.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Place: $swapped flops swapped to SDFH"
global_connect

# Synthesis buffers its high-fanout nets as chains of up to twenty buffers
# (1 ns on one path), so every buffer goes, and repair_design below builds
# trees in their place. Nothing is dont_touch yet.
remove_buffers

# Global placement
global_placement -density $::env(PLACE_DENSITY) -routability_driven
write_db $::env(FLOW_DIR)/3_1_global.odb

# Tie cells
# Synthesis leaves one TIELO for the whole block, and the kept prefix joins
# read their constant bits through it, so that net spans the core (2.07 ns
# of slew at its far pins in run rel17), and repair_design does not buffer a
# tie net. Each load gets a tie of its own beside it. The spare groups'
# ties come later.
set tie_masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    dict set tie_masters $master 1
  }
}
foreach master [dict keys $tie_masters] {
  repair_tie_fanout $master/L
}

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Spare groups
# A group on every point of a grid no coarser than SPARE_PITCH, moved to the
# nearest free rows where the point falls on a macro. AO22 with its own
# inverter stands for a MUX2.
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set suffix _ASAP7_75t_$flavour
set spare_cells [list \
  nand2 NAND2x1 nor2 NOR2x1 inv INVx1 xor2 XOR2x1 aoi22 AOI22x1 \
  ao22 AO22x1 mux_inv INVx1 flop0 SDFHx1 flop1 SDFHx1 tie TIELOx1]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc rows_free {x y width} {
  global row_segments row_height
  foreach row_y [list $y [expr {$y + $row_height}]] {
    if {![dict exists $row_segments $row_y]} { return 0 }
    set fits 0
    foreach segment [dict get $row_segments $row_y] {
      if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
        set fits 1
        break
      }
    }
    if {!$fits} { return 0 }
  }
  return 1
}

set group_width [micron 6.0]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [micron $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set rows [expr {int(ceil(double($core_height) / $pitch))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $rows}]
set groups 0
set spares {}

# Spare flops take the clock of the nearest flop, at its port, so that the
# tree builder hangs them on an ungated leaf of that clock. The groups beside
# the control registers are then on axi_clk, as the A1 status flag needs.
set flop_points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [lindex [trace_to_port [$inst findITerm CLK]] 0]
  if {$domain ni {clk axi_clk}} continue
  set box [$inst getBBox]
  lappend flop_points [list [$box xMin] [$box yMin] $domain]
}

proc nearest_domain {x y} {
  global flop_points
  set best {}
  set domain clk
  foreach point $flop_points {
    lassign $point flop_x flop_y flop_domain
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set domain $flop_domain
    }
  }
  return $domain
}
set spare_domains [dict create clk 0 axi_clk 0]

proc add_spare_group {prefix x y} {
  global block db spare_cells suffix group_width row_height spares spare_domains
  set domain [nearest_domain $x $y]
  set clock_net [port_net $domain]
  dict incr spare_domains $domain
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set offset 0
  set line 0
  foreach {role cell} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell$suffix] ${prefix}_$role]
    set width [[$inst getMaster] getWidth]
    if {$offset + $width > $group_width} {
      set offset 0
      incr line
    }
    $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset $width
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    if {$role eq "tie"} {
      [$inst findITerm L] connect $tie_net
    }
    lappend spares $inst
  }
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set grid_x [expr {[$core xMin] + ($column + 0.5) * $step_x - $group_width / 2}]
    set grid_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]

    # nearest free spot inside the grid cell
    set spot {}
    set best 0
    set reach_x [expr {int($step_x / 2 / $site_width)}]
    set reach_y [expr {int($step_y / 2 / $row_height)}]
    for {set dy -$reach_y} {$dy <= $reach_y} {incr dy} {
      for {set dx -$reach_x} {$dx <= $reach_x} {incr dx 10} {
        set x [expr {[$core xMin] + int(($grid_x - [$core xMin]) / $site_width + $dx) * $site_width}]
        set y [expr {[$core yMin] + int(($grid_y - [$core yMin]) / $row_height + $dy) * $row_height}]
        set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
        if {($spot eq "" || $distance < $best) && [rows_free $x $y $group_width]} {
          set spot [list $x $y]
          set best $distance
        }
      }
    }
    if {$spot eq ""} continue
    lassign $spot x y

    add_spare_group spare_${column}_${row} $x $y
    incr groups
  }
}

# Spare groups beside the noise reciprocal
# The A1 rounding patch takes about 15 spare gates, one for each low bit of
# the remainder register. From the grid alone they came from groups up to
# 46 um away (run rel11), and rel20's A1 missed setup by 54 ps through them,
# so a cluster of groups is placed around the remainder register.
set remainder_x 0.0
set remainder_y 0.0
set remainder_count 0
foreach inst [$block getInsts] {
  if {![string match u_noise_estimator.u_reciprocal.remainder* [$inst getName]]} continue
  lassign [$inst getLocation] inst_x inst_y
  set remainder_x [expr {$remainder_x + $inst_x}]
  set remainder_y [expr {$remainder_y + $inst_y}]
  incr remainder_count
}
if {$remainder_count == 0} {
  error "Place: no remainder register of the noise reciprocal"
}
set remainder_x [expr {$remainder_x / $remainder_count}]
set remainder_y [expr {$remainder_y / $remainder_count}]
set cluster_step_x [expr {$group_width + [micron 1.0]}]
set cluster_step_y [expr {6 * $row_height}]
set cluster 0
foreach {column_offset row_offset} {-0.5 -1 0.5 -1 -0.5 0 0.5 0 -0.5 1 0.5 1 -1.5 0 1.5 0} {
  set x [expr {[$core xMin] + int(($remainder_x + $column_offset * $cluster_step_x - $group_width / 2
                                   - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + int(($remainder_y + $row_offset * $cluster_step_y
                                   - [$core yMin]) / $row_height) * $row_height}]
  if {![rows_free $x $y $group_width]} continue
  add_spare_group spare_${columns}_$cluster $x $y
  incr cluster
  incr groups
}
puts [format "Place: %d spare groups around the remainder register at (%.1f, %.1f) um" \
  $cluster [expr {$remainder_x / $dbu}] [expr {$remainder_y / $dbu}]]
if {$cluster < 4} {
  error "Place: only $cluster spare groups fit around the remainder register"
}

puts "Place: $groups spare groups on a ${columns} x ${rows} grid,\
  [dict get $spare_domains clk] on clk and [dict get $spare_domains axi_clk] on axi_clk"

# Supplies first: dont_touch cells are skipped by global_connect. The tree
# builder stops on a dont_touch flop, so flops stay free.
global_connect
foreach inst $spares {
  if {[[$inst getMaster] getName] ne "SDFHx1$suffix"} {
    $inst setDoNotTouch 1
  }
}

# Legalization
detailed_placement
write_db $::env(FLOW_DIR)/3_2_legal.odb

# Timing repair
# CI leaves it out (REPAIR_TIMING = 0): it checks constraints, floorplan and
# supplies on the legalized placement, and repair takes most of the stage.
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -sequence $::env(REPAIR_SEQUENCE)
  detailed_placement
  optimize_mirroring
  global_connect
}
write_db $::env(FLOW_DIR)/3_3_repaired.odb

# Checks
check_placement -verbose
set problems [check_design_rules]
if {$problems} {
  error "Place: $problems unplaced instances, unconnected supplies or illegal macros"
}

# Timing at the slow corner
file mkdir $::env(FLOW_DIR)/reports
estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/3_place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary \
  > $::env(FLOW_DIR)/reports/3_place_endpoints.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min

write_db $::env(FLOW_DIR)/3_place.odb
