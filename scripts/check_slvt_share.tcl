# SLVT share of the standard cells in a database, against the specification's
# limit: CHECK_DB=... [SLVT_LIMIT=35] openroad -exit scripts/check_slvt_share.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "SLVT FAIL no database"
  exit 1
}
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
read_db $::env(CHECK_DB)

# Taps, endcaps, filler and decap have no function and are left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "SLVT FAIL cell [$inst getName] of unknown flavour [$master getName]"
    exit 1
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT FAIL no standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.1f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
