# Floorplan: core size, macros, pins, M7 reservation, taps

source flow/setup.tcl
load_stage $::env(SYNTH_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned_area [expr {$cell_area * $::env(CELL_GROWTH) + $macro_area}]
set core_area [expr {$planned_area / ($::env(CORE_UTILIZATION) / 100.0)}]
puts [format "Floorplan: cells %.0f um2 (x%.2f), macros %.0f um2, core %.0f um2" \
  $cell_area $::env(CELL_GROWTH) $macro_area $core_area]

# Core and die on the row and site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE_NAME)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $::env(CORE_ASPECT) / $site_width) * $site_width}]
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE_NAME) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "Floorplan: core %.3f x %.3f um" $core_width $core_height]

# Macros
# Every pin of a fakeram is on its west edge in R0, so MY turns the pins east.
# A pin edge faces a channel of rows, and back edges abut a neighbour or the
# core edge, so every row beside a macro is at least 14 um long.
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Pin centres of every macro land on M4 tracks when y is a multiple of the
# M4 pitch, so every y is rounded to that grid.
set track [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]

proc on_track {y direction} {
  global track
  return [expr {$track * ($direction eq "up" ? ceil($y / $track - 1e-6) : floor($y / $track + 1e-6))}]
}

proc put_macro {inst x y orient} {
  global margin
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set tone [instances_of fakeram_256x128]
set banks [instances_of fakeregfile_64x64]
set profiles [instances_of fakeram_256x64]
set noise [instances_of fakeram7_128x64]
if {[llength $tone] != 4 || [llength $banks] != 8 || [llength $profiles] != 8 || [llength $noise] != 1} {
  error "Floorplan: expected 4 tone, 8 bank, 8 profile and 1 noise macros"
}

set set_a {}
set set_b {}
foreach inst $banks {
  if {[string match *set_a* [$inst getName]]} { lappend set_a $inst }
  if {[string match *set_b* [$inst getName]]} { lappend set_b $inst }
}
if {[llength $set_a] != 4 || [llength $set_b] != 4} {
  set set_a [lrange $banks 0 3]
  set set_b [lrange $banks 4 7]
}

lassign [macro_size [lindex $tone 0]] tone_width tone_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $profiles 0]] profile_width profile_height
lassign [macro_size [lindex $noise 0]] noise_width noise_height

# Two facing pairs in a row: MY, channel, R0, then MY, channel, R0.
set row_span [expr {4 * $tone_width + 2 * $channel}]
set pair_offsets [list 0 [expr {$tone_width + $channel}] [expr {2 * $tone_width + $channel}] \
  [expr {3 * $tone_width + 2 * $channel}]]
set pair_orients {MY R0 MY R0}

# Tone row on the south edge, from the west edge
foreach inst $tone x $pair_offsets orient $pair_orients {
  put_macro $inst $x 0 $orient
}

# Profile rows on the south and north edges, ending at the east edge
set profile_span [expr {4 * $profile_width + 2 * $channel}]
set profile_x [expr {$core_width - $profile_span}]
set pair_offsets [list 0 [expr {$profile_width + $channel}] [expr {2 * $profile_width + $channel}] \
  [expr {3 * $profile_width + 2 * $channel}]]
foreach inst [lrange $profiles 0 3] x $pair_offsets orient $pair_orients {
  put_macro $inst [expr {$profile_x + $x}] 0 $orient
}
foreach inst [lrange $profiles 4 7] x $pair_offsets orient $pair_orients {
  put_macro $inst [expr {$profile_x + $x}] [on_track [expr {$core_height - $profile_height}] down] $orient
}

# Bank sets: A against the tone row facing east, B against the profile rows facing west
set engine_channel [expr {$profile_x - $bank_width - ($row_span + $bank_width)}]
if {$engine_channel < 2 * $halo + 14} {
  error [format "Floorplan: %.1f um left between the bank sets, at least %.1f needed" \
    $engine_channel [expr {2 * $halo + 14}]]
}
set bank_pitch [on_track $bank_height up]
set bank_y [on_track [expr {($core_height - 4 * $bank_pitch) / 2}] up]
foreach inst $set_a index {0 1 2 3} {
  put_macro $inst $row_span [expr {$bank_y + $index * $bank_pitch}] MY
}
foreach inst $set_b index {0 1 2 3} {
  put_macro $inst [expr {$profile_x - $bank_width}] [expr {$bank_y + $index * $bank_pitch}] R0
}
puts [format "Floorplan: engine channel %.1f um" $engine_channel]

# Noise map at the west end of the band between the profile rows
put_macro [lindex $noise 0] $profile_x [on_track [expr {($core_height - $noise_height) / 2}] up] MY

# Halos, once every macro stands
set h [micron $halo]
foreach inst [concat $tone $banks $profiles $noise] {
  odb::dbBox_create $inst $h $h $h $h
}

# Pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west_low [expr {$margin + $tone_height + $halo}]
set east_low [expr {$margin + $profile_height + $halo}]
set east_high [expr {$margin + $core_height - $profile_height - $halo}]
set south_middle [expr {$margin + $row_span + $bank_width + $engine_channel / 2}]
set_io_pin_constraint -pin_names [ports_matching {s_axis_tone_*}] \
  -region left:[format "%.3f-%.3f" $west_low [expr {$die_height - $margin}]]
set_io_pin_constraint -pin_names [ports_matching {m_axis_result_* s_axil_*}] \
  -region right:[format "%.3f-%.3f" $east_low $east_high]
set_io_pin_constraint -pin_names [ports_matching {clk axi_clk rst_n axi_rst_n scan_* test_mode}] \
  -region bottom:[format "%.3f-%.3f" [expr {$south_middle - 15}] [expr {$south_middle + 15}]]
place_pins -hor_layers M4 -ver_layers M5

# M7 reservation
# North-south bands over the whole block keep a third of the M7 tracks
# free for the buses that the SoC runs across this block.
set m7 [$tech findLayer M7]
set band_pitch $::env(M7_BAND_PITCH)
set band_width [expr {$band_pitch * $::env(M7_RESERVED)}]
set band_count [expr {int(floor($die_width / $band_pitch))}]
set first_band [expr {($die_width - $band_count * $band_pitch) / 2 + ($band_pitch - $band_width) / 2}]
for {set band 0} {$band < $band_count} {incr band} {
  set x [expr {$first_band + $band * $band_pitch}]
  odb::dbObstruction_create $block $m7 [micron $x] 0 [micron [expr {$x + $band_width}]] [micron $die_height]
}

# Routing layers
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

file mkdir $::env(FLOW_DIR)
write_db $::env(FLOW_DIR)/2_floorplan.odb
