# No wire or via of the block on M7 inside the reserved bands: CHECK_DB=... openroad -exit scripts/check_m7.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "M7 FAIL no database"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bands: the M7 obstructions that floorplan.tcl makes
set bands {}
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set left [expr {max([$box xMin], [$core xMin])}]
  set right [expr {min([$box xMax], [$core xMax])}]
  set reserved [expr {$reserved + max(0, $right - $left)}]
}
set share [expr {double($reserved) / ([$core xMax] - [$core xMin])}]
puts [format "M7 %d bands, %.1f%% of the core width" [llength $bands] [expr {100 * $share}]]
if {[llength $bands] == 0} {
  puts "M7 FAIL no M7 bands"
  exit 1
}
if {$share < 0.30 || $share > 0.37} {
  puts "M7 FAIL the bands take [format %.1f [expr {100 * $share}]]% of the core width, not one third"
  exit 1
}

proc in_band {x0 y0 x1 y1} {
  foreach band $::bands {
    lassign $band left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

# An offender by its net and its lower left corner in um
proc offender {net x y} {
  return [format "%s at (%.2f, %.2f)" [$net getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# The M7 boxes of a via placed at x y
proc via_in_band {via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"
        && [in_band [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
      return 1
    }
  }
  return 0
}

# Routed wires: segments on M7 and vias with an M7 layer
set routed 0
set signal_nets 0
set m7_shapes 0
set wire_hits {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set hit [via_in_band $via [$point getX] [$point getY]]
        set on_m7 [expr {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
      } else {
        set on_m7 [expr {[[$shape getTechLayer] getName] eq "M7"}]
        set hit [expr {$on_m7 && [in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]}]
      }
      incr m7_shapes $on_m7
      if {$hit} {
        lappend wire_hits [offender $net [$shape xMin] [$shape yMin]]
      }
    }
  }
}
puts "M7 $routed of $signal_nets signal nets routed, $m7_shapes wire shapes on M7"

# Special wires, power nets among them: the grid keeps its M7 vias outside the bands.
set special_hits {}
set power_hits {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set hit [via_in_band $via {*}[$box getViaXY]]
      } else {
        set hit [expr {[[$box getTechLayer] getName] eq "M7" && [in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
      }
      if {!$hit} continue
      if {[$net getSigType] in {POWER GROUND}} {
        lappend power_hits [offender $net [$box xMin] [$box yMin]]
      } else {
        lappend special_hits [offender $net [$box xMin] [$box yMin]]
      }
    }
  }
}

set failed {}
foreach {hits what} [list $wire_hits "routed wire shapes" $special_hits "special wire shapes of signal nets" $power_hits "power shapes"] {
  if {[llength $hits]} {
    puts "M7 [llength $hits] $what in the bands, such as [join [lrange $hits 0 2] {, }]"
    lappend failed $what
  }
}
if {$routed == 0} {
  puts "M7 FAIL no routed wires"
  exit 1
}
if {[llength $failed]} {
  puts "M7 FAIL [join $failed {, }] in the bands"
  exit 1
}
puts "M7 PASS"
