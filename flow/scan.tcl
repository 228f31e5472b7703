# Scan: 16 chains stitched by location, lockup latches, legalization

source flow/setup.tcl
load_stage $::env(FLOW_DIR)/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set flavour [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "Scan: port $name is not placed"
}

# Scan flops and their clock domains
set flops {}
set problems 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set path [trace_to_port [$inst findITerm CLK]]
  lassign $path domain inversions
  if {$domain ni {clk axi_clk} || $inversions % 2} {
    puts "Scan: FAIL clock of $name traces to '$path'"
    incr problems
    continue
  }
  dict set domains $name $domain
  dict set flop_inst $name $inst
  lappend flops $name
}
if {$problems} {
  error "Scan: $problems flops with no clean path to clk or axi_clk"
}
set total [llength $flops]
puts "Scan: $total scan flops"

# Ordering units
# A reset synchronizer's two stages stay next to each other, so its first
# stage drives only the second. No chain can then end on a first stage.
set units {}
set paired {}
foreach sync {u_clk_reset u_axi_reset} {
  set stages {}
  foreach stage {0 1} {
    set matches [lsearch -all -inline -regexp $flops "^$sync\\.stages\\\\?\\\[$stage\\\\?\\\]"]
    if {[llength $matches] != 1} {
      error "Scan: expected one flop for $sync stage $stage, found [llength $matches]"
    }
    lappend stages [lindex $matches 0]
  }
  if {[dict get $domains [lindex $stages 0]] ne [dict get $domains [lindex $stages 1]]} {
    error "Scan: the stages of $sync are clocked from different ports"
  }
  lappend units [concat [center [dict get $flop_inst [lindex $stages 0]]] [list $stages]]
  lappend paired {*}$stages
}
foreach name $flops {
  if {$name in $paired} continue
  lappend units [concat [center [dict get $flop_inst $name]] [list [list $name]]]
}

# Strips
# The core is cut into 16 vertical strips of equal flop count. Each chain
# runs north through the west half of its strip and back south through the
# east half, so it starts and ends near its ports on the south edge.
set units [lsort -integer -index 0 $units]
set strips {}
set strip {}
set filled 0
set boundary 1
foreach unit $units {
  lappend strip $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= round(double($boundary) * $total / $chain_count) && $boundary < $chain_count} {
    lappend strips $strip
    set strip {}
    incr boundary
  }
}
lappend strips $strip

# Bands across a half strip are sqrt(3 A / n) high, the strip method's
# best height for n points scattered over an area A.
proc serpentine {units} {
  if {[llength $units] == 0} {
    return {}
  }
  set by_x [lsort -integer -index 0 $units]
  set by_y [lsort -integer -index 1 $units]
  set ymin [lindex $by_y 0 1]
  set area [expr {double([lindex $by_x end 0] - [lindex $by_x 0 0] + 1) * ([lindex $by_y end 1] - $ymin + 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $area / [llength $units])))}]
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {([lindex $unit 1] - $ymin) / $band}] $unit
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 0 [dict get $bands $index]]
    if {$index % 2} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
  }
  return $order
}

# Within a strip, the clk flops of each half are stitched apart from its
# axi_clk flops: west clk north, west axi_clk south, east axi_clk north,
# east clk south. A strip then needs two lockup latches at most. Plain
# location order needed 157 on this design.
proc by_domain {units domain} {
  return [lmap unit $units {
    if {[dict get $::domains [lindex $unit 2 0]] ne $domain} continue
    set unit
  }]
}

set ordered_strips {}
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set order [serpentine [by_domain $west clk]]
  lappend order {*}[lreverse [serpentine [by_domain $west axi_clk]]]
  lappend order {*}[serpentine [by_domain $east axi_clk]]
  lappend order {*}[lreverse [serpentine [by_domain $east clk]]]
  lappend ordered_strips $order
}

# Ports to strips
# Strips and port pairs are matched in order of x.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list $index [lindex [port_location "scan_in\[$index\]"] 0]]
}
set ports [lsort -integer -index 1 $ports]

# Stitching
set scan_enable [port_net scan_en]
set spare_pattern {spare_*_flop[01]}
set lockups 0
set removed_buffers 0
set link_length 0
set report_lines {}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return }
    set input [[single_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $input
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set strip_index 0} {$strip_index < $chain_count} {incr strip_index} {
  set chain [lindex $ports $strip_index 0]
  set names {}
  foreach unit [lindex $ordered_strips $strip_index] {
    lappend names {*}[lindex $unit 2]
  }

  # spares take the scan enable from a functional neighbour
  set enable_nets {}
  foreach name $names {
    set inst [dict get $flop_inst $name]
    lappend enable_nets [expr {[string match $spare_pattern $name] ? "NULL" : [[$inst findITerm SE] getNet]}]
  }

  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_inst "NULL"
  lassign [port_location "scan_in\[$chain\]"] previous_x previous_y
  set chain_lockups 0
  set chain_domains {}
  set chain_links 0
  for {set position 0} {$position < [llength $names]} {incr position} {
    set name [lindex $names $position]
    set inst [dict get $flop_inst $name]
    set domain [dict get $domains $name]
    if {$domain ni $chain_domains} {
      lappend chain_domains $domain
    }
    lassign [center $inst] x y

    # Lockup latch on every change of clock domain. DLLx1 is transparent
    # while its clock is low and is clocked by the launching flop, so the
    # bit launched on a rising edge is held until the falling edge. The
    # capturing flop then has half a shift period of hold margin against
    # skew between the two trees.
    if {$previous_inst ne "NULL" && [dict get $domains [$previous_inst getName]] ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [expr {($previous_x + $x) / 2}] [expr {($previous_y + $y) / 2}]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr chain_lockups
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    if {[string match $spare_pattern $name]} {
      set enable "NULL"
      for {set distance 1} {$enable eq "NULL" && $distance < [llength $names]} {incr distance} {
        foreach neighbour [list [expr {$position - $distance}] [expr {$position + $distance}]] {
          if {$neighbour >= 0 && [lindex $enable_nets $neighbour] ni {"" NULL}} {
            set enable [lindex $enable_nets $neighbour]
            break
          }
        }
      }
      if {$enable eq "NULL"} {
        set enable $scan_enable
      }
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $enable
    }

    incr chain_links [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set previous_inst $inst
    set previous_net [output_net $inst QN]
  }

  # The RTL ties scan_out low, and buffer_ports may have put a buffer in
  # between. The port gets a buffer of its own on the last flop's output,
  # since that flop also drives logic, and buffers left without a load go.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  remove_unloaded $old_net
  lassign [port_location "scan_out\[$chain\]"] out_x out_y
  set out_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  $out_buffer setLocation $out_x [expr {max($out_y, [[$block getCoreArea] yMin])}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous_net
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  [$out_buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  incr chain_links [expr {abs($out_x - $previous_x) + abs($out_y - $previous_y)}]
  incr link_length $chain_links

  incr lockups $chain_lockups
  set links_um [expr {round(double($chain_links) / [$block getDbUnitsPerMicron])}]
  lappend report_lines [list $chain [llength $names] [join [lsort $chain_domains] ,] $chain_lockups $links_um [lindex $names 0] [lindex $names end]]
}
puts "Scan: $removed_buffers unloaded buffers removed from the old scan_out nets"
puts "Scan: $chain_count chains, $lockups lockup latches, scan links [format %.0f [expr {double($link_length) / [$block getDbUnitsPerMicron]}]] um"

# Checks
foreach name $flops {
  set inst [dict get $flop_inst $name]
  set path [trace_to_port [$inst findITerm SE]]
  if {[lindex $path 0] ne "scan_en" || [lindex $path 1] % 2} {
    puts "Scan: FAIL SE of $name traces to '$path'"
    incr problems
  }
}
set lengths [lsort -integer [lmap line $report_lines {lindex $line 1}]]
if {[tcl::mathop::+ {*}$lengths] != $total} {
  puts "Scan: FAIL the chains hold [tcl::mathop::+ {*}$lengths] of $total flops"
  incr problems
}
set mean [expr {double($total) / $chain_count}]
set spread [expr {([lindex $lengths end] - [lindex $lengths 0]) / $mean}]
if {$spread > 0.05} {
  puts "Scan: FAIL chain lengths $lengths differ by more than 5%"
  incr problems
}
foreach line $report_lines {
  if {[regexp {^u_(clk|axi)_reset\.stages\\?\[0\\?\]} [lindex $line 6]]} {
    puts "Scan: FAIL chain [lindex $line 0] ends on [lindex $line 6]"
    incr problems
  }
}
if {$problems} {
  error "Scan: the stitched chains fail $problems checks"
}

# Legalization
# detailed_placement sets every cell back to its row's orientation, which
# undid place.tcl's mirroring (+2% HPWL), so mirroring is run again.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
set problems [check_design_rules]
if {$problems} {
  error "Scan: $problems unplaced instances, unconnected supplies or illegal macros"
}

# Chain report
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set columns "%-5s %6s %-12s %7s %8s  %-40s %s"
puts $report [format $columns chain length domains lockups links_um first last]
foreach line [lsort -integer -index 0 $report_lines] {
  puts $report [format $columns {*}$line]
}
puts $report [format "total %d flops, %d lockup latches, lengths %d to %d (%.2f%% of the mean)" \
  $total $lockups [lindex $lengths 0] [lindex $lengths end] [expr {100 * $spread}]]
close $report

write_db $::env(FLOW_DIR)/3_scan.odb
