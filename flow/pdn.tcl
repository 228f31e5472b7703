# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh, M7 for vias only

source flow/setup.tcl
load_stage $::env(FLOW_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)

# M8 and M9 carry power alone, so their straps are as wide (2 um) and as
# close (1 um) as the rules allow. Each M6 pair lies in a gap between M8
# straps, so the M6 pads of the stacked vias under an M8 strap never meet an
# M6 strap.
set mesh_pitch $::env(PDN_MESH_PITCH)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch \
  -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
  -pitch $mesh_pitch -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
  -pitch $mesh_pitch -offset $::env(PDN_M9_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west and never cross, so the upper mesh lands on
# the M5 straps through M6 and M7 pads. The rows are limited so that the M6
# pad stays under the 0.64 um M6 width limit, and the V6 and V7 cuts stand
# 78 nm apart for their 45 nm spacing. V8 goes at 114 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars. Wide M5 straps cross every bar and stack up
# to M8 with several times the cuts of a core strap. Stacks can't stand in
# the M7 bands, so each macro's pairs are aligned to the bands: one pair
# starts at every band's east edge, and the pitch, a fraction of the band
# pitch set by the macro's current per bar (see the plan), puts the next
# pairs in the same free zone. Pairs that fall into a band get no stack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_east {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
    lappend band_east [expr {double([$box xMax]) / $dbu}]
  }
}
set band_pitch [expr {2 * $::env(PDN_STRAP_PITCH)}]
set band_east [lindex [lsort -real $band_east] 0]
set halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
foreach {master pairs} $::env(PDN_MACRO_PAIRS) {
  set pitch [expr {$band_pitch / $pairs}]
  foreach inst [instances_of $master] {
    set name [$inst getName]
    set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set offset [expr {fmod($band_east + 0.1 - $left, $pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $pitch}]
    }
    define_pdn_grid -name $name -macro -voltage_domains CORE -instances [list $name] -halo $halo
    add_pdn_stripe -grid $name -layer M5 -width $::env(PDN_MACRO_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
      -pitch $pitch -offset [expr {$offset + $::env(PDN_MACRO_SHIFT)}]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)
  }
}

pdngen

# Cut count by layer and net
foreach net_name {VDD VSS} {
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        }
      }
    }
  }
  set line "PDN: $net_name cuts"
  foreach layer [lsort [dict keys $cuts]] {
    append line " $layer [dict get $cuts $layer]"
  }
  puts $line
}

write_db $::env(FLOW_DIR)/2_pdn.odb
