# IR feed points under the bump pads: CHECK_DB=2_pdn.odb OUT=points.toml openroad -exit scripts/bump_points.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)] || ![info exists ::env(OUT)]} {
  puts "bump_points: FAIL no database or no OUT"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bumps: each rail on a 50 um grid, VSS offset by 25 um in both directions
# from VDD, the whole array centred on the die, 16 um pads
set pitch 50.0
set pad 16.0
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor(($die_width - $pad - $pitch / 2) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad - $pitch / 2) / $pitch)) + 1}]
set start_x [expr {($die_width - ($columns - 1) * $pitch - $pitch / 2) / 2}]
set start_y [expr {($die_height - ($rows - 1) * $pitch - $pitch / 2) / 2}]
set origins [list VDD [list $start_x $start_y] VSS [list [expr {$start_x + $pitch / 2}] [expr {$start_y + $pitch / 2}]]]
puts [format "bump_points: %d x %d bumps per rail, VDD from (%.3f, %.3f) um" $columns $rows $start_x $start_y]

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
  lassign $origin first_x first_y
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set bump_x [expr {$first_x + $column * $pitch}]
      set bump_y [expr {$first_y + $row * $pitch}]
      set pad_x0 [expr {($bump_x - $pad / 2) * $dbu}]
      set pad_x1 [expr {($bump_x + $pad / 2) * $dbu}]
      set pad_y0 [expr {($bump_y - $pad / 2) * $dbu}]
      set pad_y1 [expr {($bump_y + $pad / 2) * $dbu}]
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        # one point where the strap's centre line crosses the pad's centre line
        if {$x1 - $x0 < $y1 - $y0} {
          set x [expr {($x0 + $x1) / 2.0}]
          set y [expr {$bump_y * $dbu}]
        } else {
          set x [expr {$bump_x * $dbu}]
          set y [expr {($y0 + $y1) / 2.0}]
        }
        if {$x <= $pad_x0 || $x >= $pad_x1 || $y <= $pad_y0 || $y >= $pad_y1} continue
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr fed
      }
      if {!$fed} {
        puts [format "bump_points: FAIL no M9 strap of %s under the pad at (%.3f, %.3f)" $net_name $bump_x $bump_y]
        exit 1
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
