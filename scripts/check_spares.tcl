# Spare groups: complete, spread, tied, clocked and stitched: CHECK_DB=... [SPARE_LIMIT=25] openroad -exit scripts/check_spares.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "SPARES FAIL no database"
  exit 1
}
set limit 25.0
if {[info exists ::env(SPARE_LIMIT)]} {
  set limit $::env(SPARE_LIMIT)
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set roles {
  nand2 ^NAND2x nor2 ^NOR2x inv ^INVx xor2 ^XOR2x aoi22 ^AOI22x ao22 ^AO22x
  mux_inv ^INVx flop0 ^SDFHx flop1 ^SDFHx tie ^TIELOx
}

# Offenders of each check, by check
set problems [dict create]
proc problem {check name} {
  dict lappend ::problems $check $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A net back through buffers to the net it copies
proc source_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Whether a net reaches, through buffers, another flop's SI, a lockup latch
# or a scan_out port
proc feeds_chain {net flop} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [llength $seen] < 256} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && $inst ne $flop && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        return 1
      }
      if {$pin eq "A" && [string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# The port a clock pin traces back to through buffers only, or the master
# of the first cell on the way that is not a buffer
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "no port"
}

# Groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> column row role]} {
    dict set groups ${column}_$row $role $inst
  }
}
if {[dict size $groups] == 0} {
  puts "SPARES FAIL no spare groups"
  exit 1
}

set centres {}
set flops 0
dict for {group members} $groups {
  foreach role [dict keys $members] {
    if {![dict exists $roles $role]} {
      problem "unknown role" spare_${group}_$role
    }
  }
  set complete 1
  foreach {role pattern} $roles {
    if {![dict exists $members $role]} {
      problem "missing cells" spare_${group}_$role
      set complete 0
    } elseif {![regexp "${pattern}\[0-9p\]+_ASAP7_75t_" [[[dict get $members $role] getMaster] getName]]} {
      problem "wrong cells" spare_${group}_$role
      set complete 0
    }
  }
  if {!$complete} continue

  set tie [[[dict get $members tie] findITerm L] getNet]
  if {$tie eq "NULL"} {
    problem "no tie net" spare_${group}_tie
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach {role pattern} $roles {
    set inst [dict get $members $role]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    if {![string match flop* $role]} {
      if {![$inst isDoNotTouch]} {
        problem "not dont_touch" [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
          problem "inputs not tied" [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      continue
    }

    incr flops
    if {[[$inst findITerm D] getNet] ne $tie} {
      problem "inputs not tied" [$inst getName]/D
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk axi_clk}} {
      problem "clock not an ungated leaf of clk or axi_clk" "[$inst getName] ($source)"
    }
    set qn [[$inst findITerm QN] getNet]
    set si [source_net [[$inst findITerm SI] getNet]]
    if {$si eq "NULL" || $si eq $tie || ($qn ne "NULL" && $si eq [source_net $qn])
        || ([driver_of $si] eq "NULL" && [llength [$si getBTerms]] == 0)
        || $qn eq "NULL" || ![feeds_chain $qn $inst]} {
      problem "not in a scan chain" [$inst getName]
    }
  }
  set count [expr {[llength $roles] / 2}]
  lappend centres [list $group [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
puts "SPARES [llength $centres] complete groups of [dict size $groups], $flops spare flops"
if {[llength $centres] < 2} {
  puts "SPARES FAIL fewer than two complete groups"
  exit 1
}

# Gaps: each group's nearest other group
set gap 0.0
foreach centre $centres {
  lassign $centre group x y
  set nearest Inf
  foreach other $centres {
    if {[lindex $other 0] eq $group} continue
    set nearest [expr {min($nearest, hypot([lindex $other 1] - $x, [lindex $other 2] - $y))}]
  }
  if {$nearest > $gap} {
    set gap $nearest
    set gap_at [format "group %s, at (%.1f, %.1f)" $group $x $y]
  }
}
puts [format "SPARES largest gap to the nearest group %.1f um, %s (limit %.1f um)" $gap $gap_at $limit]
if {$gap > $limit} {
  problem "groups too far apart" [format "%.1f um from %s" $gap $gap_at]
}

# Coverage: row sites every 2 um outside the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc under_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set step [expr {2 * $dbu}]
set sites 0
set coverage 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    if {[under_macro $x $y]} continue
    incr sites
    set nearest Inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 1] - double($x) / $dbu, [lindex $centre 2] - double($y) / $dbu))}]
    }
    if {$nearest > $coverage} {
      set coverage $nearest
      set coverage_at [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
if {$sites == 0} {
  puts "SPARES FAIL no row sites"
  exit 1
}
puts [format "SPARES farthest of %d row sites %.1f um from a group, at %s (limit %.1f um)" $sites $coverage $coverage_at $limit]
if {$coverage > $limit} {
  problem "row sites too far from a group" [format "%.1f um at %s" $coverage $coverage_at]
}

dict for {check names} $problems {
  set more [expr {[llength $names] > 3 ? " and [expr {[llength $names] - 3}] more" : ""}]
  puts "SPARES $check: [join [lrange $names 0 2] {, }]$more"
}
if {[dict size $problems]} {
  puts "SPARES FAIL [join [dict keys $problems] {, }]"
  exit 1
}
puts "SPARES PASS"
