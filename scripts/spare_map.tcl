# Spare map: CHECK_DB=... A1_MAP=... OUT=doc/spare_map.rst openroad -exit scripts/spare_map.tcl
foreach name {CHECK_DB A1_MAP OUT} {
  if {![info exists ::env($name)]} {
    puts "SPARE MAP FAIL $name is not set"
    exit 1
  }
}
foreach name {CHECK_DB A1_MAP} {
  if {![file exists $::env($name)]} {
    puts "SPARE MAP FAIL no file $::env($name)"
    exit 1
  }
}

# A1 map
# The map's table is taken as it is. It must be a passing map of this same
# database, so that the spares it names are the ones listed here.
set stream [open $::env(A1_MAP)]
set map_lines [split [read $stream] "\n"]
close $stream
if {![regexp {^A1 map of (.*)$} [lindex $map_lines 0] -> mapped_db]
    || [file normalize $mapped_db] ne [file normalize $::env(CHECK_DB)]} {
  puts "SPARE MAP FAIL $::env(A1_MAP) is not a map of $::env(CHECK_DB)"
  exit 1
}
if {[lsearch -glob $map_lines "A1 FAIL*"] >= 0} {
  puts "SPARE MAP FAIL the A1 map has failures: [lindex $map_lines [lsearch -glob $map_lines {A1 FAIL*}]]"
  exit 1
}
set header [lsearch -regexp $map_lines {^patch +cell +spare +inputs +output}]
if {$header < 0} {
  puts "SPARE MAP FAIL no gate table in $::env(A1_MAP)"
  exit 1
}
set patches {}
foreach line [lrange $map_lines $header+1 end] {
  if {[string trim $line] eq ""} break
  set words [regexp -all -inline {\S+} $line]
  lassign $words patch cell spare
  set rest [lrange $words 3 end]
  set inputs {}
  while {[llength $rest] && [string match *=* [lindex $rest 0]]} {
    set rest [lassign $rest input]
    lappend inputs $input
  }
  set output [lindex $rest 0]
  if {$spare eq "" || ![llength $inputs] || $output eq "" || ![string is double -strict [lindex $rest 1]]} {
    puts "SPARE MAP FAIL unread line in $::env(A1_MAP): $line"
    exit 1
  }
  lappend patches [list $patch $cell $spare $output]
}
if {![llength $patches]} {
  puts "SPARE MAP FAIL the A1 map takes no spares"
  exit 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop's clock back to its port through buffers and inverters: the port
# and the number of inversions, or the first cell of another kind.
proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none "no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [list gate "[$inst getName] ($master)"]
    }
    if {![string match BUF* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "no port"]
}

# Groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> column row role]} {
    dict set groups spare_${column}_$row $role $inst
  }
}
if {[dict size $groups] == 0} {
  puts "SPARE MAP FAIL no spare groups in $::env(CHECK_DB)"
  exit 1
}

# Spares taken by A1, by instance
set taken [dict create]
foreach entry $patches {
  lassign $entry patch cell spare output
  if {![regexp {^(spare_\d+_\d+)_(\w+)$} $spare -> group role] || ![dict exists $groups $group $role]} {
    puts "SPARE MAP FAIL the A1 map names $spare, which is no spare of this database"
    exit 1
  }
  dict set taken $group $patch [concat [expr {[dict exists $taken $group $patch] ? [dict get $taken $group $patch] : {}}] $role]
}

# Rows
set suffixes {}
set rows {}
set ungated_count 0
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  set masters [dict create]
  set ordered {}
  foreach role {nand2 nor2 inv xor2 aoi22 ao22 mux_inv flop0 flop1 tie} {
    if {[dict exists $members $role]} {
      lappend ordered $role [dict get $members $role]
    }
  }
  dict for {role inst} [dict merge $ordered $members] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_(ASAP7_75t_\w+)$} $master -> short suffix]} {
      set master $short
      dict set suffixes $suffix 1
    }
    dict incr masters $master
  }
  set count [dict size $members]
  set cells [lmap {master number} $masters {expr {$number > 1 ? "$number $master" : $master}}]

  set leaves {}
  set sources {}
  set ungated 1
  foreach role {flop0 flop1} {
    if {![dict exists $members $role]} {
      set ungated 0
      continue
    }
    set clock [[dict get $members $role] findITerm CLK]
    set net [$clock getNet]
    lappend leaves [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set root [clock_root $clock]
    switch [lindex $root 0] {
      port {
        lappend sources "[lindex $root 1][expr {[lindex $root 2] % 2 ? ", inverted" : ""}]"
        if {[lindex $root 2] % 2} {
          set ungated 0
        }
      }
      default {
        lappend sources [lindex $root 1]
        set ungated 0
      }
    }
  }
  set leaves [lsort -unique $leaves]
  set sources [lsort -unique $sources]
  if {$ungated && [llength $sources] == 1} {
    set status "yes, [lindex $sources 0]"
    incr ungated_count
  } else {
    set status "no: [join $sources {, }]"
  }
  set use {}
  if {[dict exists $taken $group]} {
    dict for {patch roles} [dict get $taken $group] {
      lappend use "$patch: [join $roles {, }]"
    }
  }
  set use [join $use "; "]
  lappend rows [list $group [format %.1f [expr {$sum_x / $count / $dbu}]] [format %.1f [expr {$sum_y / $count / $dbu}]] \
    [join $cells ", "] [join $leaves ", "] $status $use]
}

# reStructuredText simple table
proc table {headings rows} {
  set widths [lmap heading $headings {string length $heading}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths heading $headings {format %-*s $width $heading}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

set suffix_text [expr {[dict size $suffixes] == 1
  ? "Every cell name ends in _[lindex [dict keys $suffixes] 0], which the table leaves out."
  : "The table leaves out the cells' library suffixes ([join [dict keys $suffixes] {, }])."}]
set text [list \
  ".. Generated by scripts/spare_map.tcl (make spare-map) from $::env(CHECK_DB) and its A1 map. Do not edit." \
  "" \
  "=========" \
  "Spare map" \
  "=========" \
  "" \
  "The block holds [dict size $groups] spare groups. A group's instances are named" \
  "``spare_<column>_<row>_<role>``, and its position is the mean of their centres, in um from the" \
  "block's origin. Every input of a spare gate is tied to the group's own TIELO. Each spare flop has" \
  "its D tied low, sits in a scan chain through SI and QN, and is clocked from the leaf net given. A" \
  "leaf counts as ungated when it reaches the clock port through buffers alone, and $ungated_count groups" \
  "have both flops on such a leaf. $suffix_text" \
  "" \
  "A metal-only change joins a spare's tied inputs to the nets it needs. The last column names the" \
  "spares that A1 takes, by patch, from the A1 map of this database." \
  "" \
  "Groups" \
  "======" \
  "" \
  [table {group "x (um)" "y (um)" cells "flop clock leaf" ungated "taken by A1"} $rows] \
  "" \
  "A1 gates" \
  "========" \
  "" \
  "Each row is one spare gate of an A1 change and the net it will drive. The inputs and the moved" \
  "pins are in the A1 map." \
  "" \
  [table {patch cell spare output} $patches] \
  ""]

file mkdir [file dirname $::env(OUT)]
set stream [open $::env(OUT) w]
puts -nonewline $stream [join $text "\n"]
close $stream
puts "SPARE MAP [dict size $groups] groups, $ungated_count with both flops ungated, [llength $patches] spares taken by A1, written to $::env(OUT)"
