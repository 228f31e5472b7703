# Floorplan: core size, macros, pins, M7 reservation, taps

source flow/setup.tcl
load_stage $::env(SYNTH_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Measured areas
# Flops are counted at their scan twin's size, since place.tcl swaps every
# DFFHQN for SDFH. CELL_GROWTH then covers repair, tree and hold buffers.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr flops
  }
}
set planned_area [expr {($cell_area + $scan_area) * $::env(CELL_GROWTH) + $macro_area}]
puts [format "Floorplan: cells %.0f um2, scan %+.0f um2 (%d flops), growth x%.2f, macros %.0f um2, planned %.0f um2" \
  $cell_area $scan_area $flops $::env(CELL_GROWTH) $macro_area $planned_area]

# Macros by role
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set tone [instances_of fakeram_256x128]
set banks [instances_of fakeregfile_64x64]
set profiles [instances_of fakeram_256x64]
set noise [lindex [instances_of fakeram7_128x64] 0]
set set_a {}
set set_b {}
foreach inst $banks {
  if {[string match *set_a* [$inst getName]]} { lappend set_a $inst }
  if {[string match *set_b* [$inst getName]]} { lappend set_b $inst }
}
if {[llength $tone] != 4 || [llength $set_a] != 4 || [llength $set_b] != 4 || [llength $profiles] != 8 || $noise eq ""} {
  error "Floorplan: expected 4 tone macros, two bank sets of 4, 8 profile macros and a noise map"
}

lassign [macro_size [lindex $tone 0]] tone_width tone_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $profiles 0]] profile_width profile_height
lassign [macro_size $noise] noise_width noise_height

# Site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE_NAME)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

# Channels
# Every vertical macro edge faces at least MACRO_ROWS of rows, so a pin
# channel and the gap between two back edges are the same width. Two more
# sites cover the rounding of the row ends to the site grid.
set halo $::env(MACRO_HALO)
set channel [snap [expr {$::env(MACRO_ROWS) + 2 * $halo + 2 * $site_width}] $site_width up]
set east_strip $::env(EAST_STRIP)

# A row of four is two facing pairs: MY, channel, R0, channel, MY, channel, R0.
set tone_pitch [snap [expr {$tone_width + $channel}] $site_width up]
set profile_pitch [snap [expr {$profile_width + $channel}] $site_width up]
set tone_span [expr {3 * $tone_pitch + $tone_width}]
set profile_span [expr {3 * $profile_pitch + $profile_width}]
# A macro's pins land on M4 tracks when its y is a multiple of the M4 pitch.
set track [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set bank_pitch [snap $bank_height $track up]
set bank_stack [expr {4 * $bank_pitch}]

# Arrangements
# Beside: the bank columns stand between the tone row and the profile rows,
# each with a channel behind it. Above: bank set A stands on the tone row's
# east end, which saves the tone row's back channel and one bank width but
# needs the height of a tone macro and a bank column.
set beside_width [expr {$tone_span + 3 * $channel + 2 * $bank_width + $profile_span + $east_strip}]
set beside_height [expr {$bank_stack + 2 * $halo}]
set above_width [expr {$tone_span + 2 * $channel + $bank_width + $profile_span + $east_strip}]
set above_height [expr {$tone_height + 2 * $halo + $bank_stack}]
# Stacked: the tone macros stand as one facing pair of columns, two high, on
# the west edge, and the banks stand beside them as in the first.
set tone_block [expr {$tone_pitch + $tone_width}]
set stacked_width [expr {$tone_block + 3 * $channel + 2 * $bank_width + $profile_span + $east_strip}]
set stacked_height [expr {max(2 * $tone_height + 2 * $halo, $bank_stack + 2 * $halo)}]

# Core and die
# The outline was fixed at RTL freeze from the measured areas above, so the
# core is taken as stated and the measured utilization is only reported.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "Floorplan: the core $core_width x $core_height um is off the row and site grid"
}

if {$core_width >= $beside_width && $core_height >= $beside_height} {
  set arrangement beside
} elseif {$core_width >= $above_width && $core_height >= $above_height} {
  set arrangement above
} elseif {$core_width >= $stacked_width && $core_height >= $stacked_height} {
  set arrangement stacked
} else {
  error "Floorplan: the macros fit in no arrangement in a core of $core_width x $core_height um"
}
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE_NAME) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "Floorplan: core %.3f x %.3f um, utilization %.1f%%, arrangement %s" \
  $core_width $core_height [expr {100 * $planned_area / ($core_width * $core_height)}] $arrangement]

# Every x below is already a multiple of the site width.
proc put_macro {inst x y orient} {
  global margin track
  set y [snap $y $track down]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Width left over goes to the engine channel and the band behind bank set B.
if {$arrangement eq "beside"} {
  set spare_width [expr {$core_width - $beside_width}]
  set bank_a_x [snap [expr {$tone_span + $channel + $spare_width / 4}] $site_width up]
  set bank_y [expr {($core_height - $bank_stack) / 2}]
} elseif {$arrangement eq "stacked"} {
  set spare_width [expr {$core_width - $stacked_width}]
  set bank_a_x [snap [expr {$tone_block + $channel + $spare_width / 4}] $site_width up]
  set bank_y [expr {($core_height - $bank_stack) / 2}]
} else {
  set spare_width [expr {$core_width - $above_width}]
  set bank_a_x [snap [expr {$tone_span - $bank_width}] $site_width down]
  set bank_y [expr {max($tone_height + 2 * $halo, ($core_height - $bank_stack) / 2)}]
}
set engine_channel [expr {$channel + $spare_width / 2}]
set bank_b_x [snap [expr {$bank_a_x + $bank_width + $engine_channel}] $site_width up]
set profile_x [snap [expr {$core_width - $east_strip - $profile_span}] $site_width down]
puts [format "Floorplan: engine channel %.1f um, band behind set B %.1f um" \
  $engine_channel [expr {$profile_x - $bank_b_x - $bank_width}]]

# Tone macros on the south edge, flush with the west edge: a row, or a
# facing pair of columns two high
set orients {MY R0 MY R0}
if {$arrangement eq "stacked"} {
  set tone_upper [snap [expr {$tone_height + 2 * $halo}] $track up]
  for {set index 0} {$index < 4} {incr index} {
    set x [expr {($index % 2) * $tone_pitch}]
    set y [expr {($index / 2) * $tone_upper}]
    put_macro [lindex $tone $index] $x $y [lindex $orients $index]
  }
  set tone_top [expr {$margin + $tone_upper + $tone_height + $halo}]
  set tone_east $tone_block
} else {
  for {set index 0} {$index < 4} {incr index} {
    put_macro [lindex $tone $index] [expr {$index * $tone_pitch}] 0 [lindex $orients $index]
  }
  set tone_top [expr {$margin + $tone_height + $halo}]
  set tone_east $tone_span
}

# Bank sets: A faces east, B faces west, across the engine channel
set bank_y [snap $bank_y $track up]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$bank_y + $index * $bank_pitch}]
  put_macro [lindex $set_a $index] $bank_a_x $y MY
  put_macro [lindex $set_b $index] $bank_b_x $y R0
}

# Profile rows on the south and north edges, ending at the east strip
set north_y [snap [expr {$core_height - $profile_height}] $track down]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$profile_x + $index * $profile_pitch}]
  put_macro [lindex $profiles $index] $x 0 [lindex $orients $index]
  put_macro [lindex $profiles [expr {$index + 4}]] $x $north_y [lindex $orients $index]
}

# Noise map at the west end of the band between the profile rows
put_macro $noise $profile_x [expr {($core_height - $noise_height) / 2}] MY

# Halos
set halo_dbu [micron $halo]
foreach inst [concat $tone $banks $profiles [list $noise]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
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

set band_low [expr {$margin + $profile_height + $halo}]
set band_high [expr {$margin + $north_y - $halo}]
# Clock, reset and scan pins in the middle third of the south edge, clear of
# the macros there
set south_low [expr {$margin + max($tone_east + $halo, $core_width / 3)}]
set south_high [expr {$margin + min($profile_x - $halo, 2 * $core_width / 3)}]
set_io_pin_constraint -pin_names [ports_matching {s_axis_tone_*}] \
  -region left:[format "%.3f-%.3f" $tone_top [expr {$margin + $core_height}]]
set_io_pin_constraint -pin_names [ports_matching {m_axis_result_* s_axil_*}] \
  -region right:[format "%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names [ports_matching {clk axi_clk rst_n axi_rst_n scan_* test_mode}] \
  -region bottom:[format "%.3f-%.3f" $south_low $south_high]
place_pins -hor_layers M4 -ver_layers M5

# M7 reservation
# North-south bands over the whole block keep a third of the M7 tracks for
# the SoC's buses. They repeat every second M5 strap pair and sit midway in
# the gap between pairs, so every stacked power via lands outside them.
set m7 [$tech findLayer M7]
set strap_pitch $::env(PDN_STRAP_PITCH)
set pair_width [expr {2 * $::env(PDN_STRAP_WIDTH) + $::env(PDN_STRAP_SPACING)}]
set band_pitch [expr {2 * $strap_pitch}]
set band_width [expr {$band_pitch * $::env(M7_RESERVED)}]
set band_start [expr {$margin + $::env(PDN_STRAP_OFFSET) + $pair_width + ($strap_pitch - $pair_width - $band_width) / 2}]
set band_start [expr {$band_start - ceil($band_start / $band_pitch) * $band_pitch}]
set bands 0
for {set x $band_start} {$x < $die_width} {set x [expr {$x + $band_pitch}]} {
  set left [expr {max(0.0, $x)}]
  set right [expr {min($die_width, $x + $band_width)}]
  if {$right - $left < $band_width / 2} continue
  odb::dbObstruction_create $block $m7 [micron $left] 0 [micron $right] [micron $die_height]
  incr bands
}
puts [format "Floorplan: %d M7 bands of %.2f um every %.2f um" $bands $band_width $band_pitch]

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
