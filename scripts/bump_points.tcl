# IR feed points under the bump pads: CHECK_DB=2_pdn.odb OUT=points.toml openroad -exit scripts/bump_points.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)] || ![info exists ::env(OUT)]} {
  puts "bump_points: FAIL no database or no OUT"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bumps of VDD on a 50 um grid from (25, 25) um, VSS offset by 25 um in
# both directions, 16 um pads
set pitch 50.0
set pad 16.0
set origins {VDD {25.0 25.0} VSS {50.0 50.0}}

set lines {}
foreach {net_name origin} $origins {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "bump_points: FAIL no net $net_name"
    exit 1
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    puts "bump_points: FAIL no M9 straps on $net_name"
    exit 1
  }

  set points {}
  lassign $origin start_x start_y
  for {set bump_x $start_x} {$bump_x * $dbu < [$die xMax]} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $start_y} {$bump_y * $dbu < [$die yMax]} {set bump_y [expr {$bump_y + $pitch}]} {
      set pad_x0 [expr {($bump_x - $pad / 2) * $dbu}]
      set pad_x1 [expr {($bump_x + $pad / 2) * $dbu}]
      set pad_y0 [expr {($bump_y - $pad / 2) * $dbu}]
      set pad_y1 [expr {($bump_y + $pad / 2) * $dbu}]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 <= $pad_x0 || $x0 >= $pad_x1 || $y1 <= $pad_y0 || $y0 >= $pad_y1} continue
        # the point where the strap's centre line meets the pad's centre
        set x [expr {min(max(($x0 + $x1) / 2.0, $pad_x0), $pad_x1)}]
        set y [expr {min(max($bump_y * $dbu, max($y0, $pad_y0)), min($y1, $pad_y1))}]
        if {$x1 - $x0 < $y1 - $y0} {
          set x [expr {($x0 + $x1) / 2.0}]
        } else {
          set y [expr {($y0 + $y1) / 2.0}]
          set x [expr {min(max($bump_x * $dbu, max($x0, $pad_x0)), min($x1, $pad_x1))}]
        }
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  if {![llength $points]} {
    puts "bump_points: FAIL no M9 strap of $net_name passes under a pad"
    exit 1
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "bump_points: $net_name [llength $points] points"
}
set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
