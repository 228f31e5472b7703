# A1 patches on named spares of a placed A0 database (CHECK_DB, table to OUT)

source flow/setup.tcl

# Outside make the settings of config.mk are not in the environment. Only
# the standard cells' functions are needed here, so the macros go without.
foreach {name value} {FLOW_HOME /opt/orfs/flow ASAP7_USE_VT {LVT RVT SLVT} ADDITIONAL_LIBS {}} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "A1 FAIL no database"
  exit 1
}
set out build/flow/reports/a1_map.txt
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
read_libraries SS
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 30
set failures {}
set lines {}

proc say {line} {
  lappend ::lines $line
  puts $line
}

proc fail {message} {
  lappend ::failures $message
  say "A1 FAIL $message"
}

# Netlist access

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Buffers that repair_design put in after synthesis are looked through, so
# a signal is named by the net its logic gate drives.
proc root_net {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [master_of [$source getInst]]]} {
      return $net
    }
    set net [[single_input [$source getInst]] getNet]
  }
}

proc buffer_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [master_of $inst]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_point {net} {
  set source [driver $net]
  if {$source ne "NULL"} {
    return [center [$source getInst]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
      }
    }
  }
  return {}
}

proc driver_text {net} {
  set source [driver $net]
  if {$source eq "NULL"} {
    return "port [$net getName]"
  }
  set inst [$source getInst]
  return "[$inst getName]/[[$source getMTerm] getName] [master_of $inst]"
}

# A signal is a list of places it can be joined: {name x y}. A tapped net
# offers every copy of its buffer tree, so that a spare joins the nearest.
proc tap {net} {
  set signal {}
  foreach copy [buffer_copies [root_net $net]] {
    set point [net_point $copy]
    if {$point ne ""} {
      lappend signal [list [$copy getName] {*}$point]
    }
  }
  return $signal
}

proc only_net {net} {
  return [list [list [$net getName] {*}[net_point $net]]]
}

# Registers by their RTL names, without the mapper's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [master_of $inst]]} continue
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  regsub {\$.*$} $name "" name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "register $name not found"
    return NULL
  }
  return [dict get $::registers $name]
}

# Logic evaluation
# Cell functions come from the Liberty. A net's value is found with some
# nets forced and every register output and port free. Cones with at most
# 12 free leaves are enumerated, so that reconvergent control logic
# resolves. Larger ones are evaluated with X to eight gates deep, buffers
# not counted, which reaches the control terms and keeps datapath cones
# small.
set functions [dict create]
set logic [dict create]

# Planned edits are seen through two tables, so that a change is checked
# before the ECO stage makes it: pin_moves maps {inst pin} to a net, and
# new_drivers maps a net to {master pin inputs}. A net there may be a name
# that the database does not hold yet.
set pin_moves [dict create]
set new_drivers [dict create]

proc cell_function {master pin inputs} {
  if {![dict exists $::functions $master/$pin]} {
    set expression ""
    set cell [sta::find_liberty_cell $master]
    if {$cell ni {"" NULL}} {
      set port [$cell find_liberty_port $pin]
      if {$port ni {"" NULL}} {
        set expression [$port function]
      }
    }
    # a function of internal pins is a register's
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression] {
      if {![dict exists $inputs $name]} {
        set expression ""
      }
    }
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)}]
    dict set ::functions $master/$pin [string map {* && + ||} $expression]
  }
  return [dict get $::functions $master/$pin]
}

proc logic_driver {net} {
  if {[dict exists $::logic $net]} {
    return [dict get $::logic $net]
  }
  set result {}
  if {[dict exists $::new_drivers $net]} {
    lassign [dict get $::new_drivers $net] master pin inputs
  } else {
    set master ""
    set source [driver $net]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      set master [master_of $inst]
      set pin [[$source getMTerm] getName]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set name [[$iterm getMTerm] getName]
          set key [list [$inst getName] $name]
          lappend inputs $name [expr {[dict exists $::pin_moves $key] ? [dict get $::pin_moves $key] : [$iterm getNet]}]
        }
      }
    }
  }
  if {$master ne ""} {
    set expression [cell_function $master $pin $inputs]
    if {$expression ne ""} {
      set result [list $expression $inputs [string match BUF* $master]]
    }
  }
  dict set ::logic $net $result
  return $result
}

proc net_value {net depth} {
  if {$net eq "NULL"} {
    return X
  }
  if {[dict exists $::values $net]} {
    lassign [dict get $::values $net] result level
    if {$result ne "X" || $level >= $depth} {
      return $result
    }
  }
  set result X
  set gate [logic_driver $net]
  if {$gate ne "" && $depth > 0} {
    lassign $gate expression inputs buffer
    set unknown {}
    foreach {name input} $inputs {
      set value($name) [net_value $input [expr {$buffer ? $depth : $depth - 1}]]
      if {$value($name) eq "X"} {
        lappend unknown $name
      }
    }
    set result ""
    for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
      set bit 0
      foreach name $unknown {
        set value($name) [expr {($combination >> $bit) & 1}]
        incr bit
      }
      if {[catch {expr $expression} output]} {
        set result X
        break
      }
      set output [expr {$output ? 1 : 0}]
      if {$result eq ""} {
        set result $output
      } elseif {$result != $output} {
        set result X
        break
      }
    }
  }
  dict set ::values $net [list $result $depth]
  return $result
}

proc cone_leaves {nets forced} {
  set leaves {}
  set seen [dict create]
  set stack $nets
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net] || [dict exists $forced $net]} continue
    dict set seen $net 1
    set gate [logic_driver $net]
    if {$gate eq ""} {
      lappend leaves $net
      if {[llength $leaves] > 12} {
        break
      }
      continue
    }
    foreach {name input} [lindex $gate 1] {
      lappend stack $input
    }
  }
  return $leaves
}

proc force {forced} {
  set ::values [dict map {net value} $forced {list $value 99}]
}

# Every combination of some leaves, each as a dict of forced values
proc combinations {leaves} {
  set result {}
  for {set combination 0} {$combination < (1 << [llength $leaves])} {incr combination} {
    set forced [dict create]
    set bit 0
    foreach leaf $leaves {
      dict set forced $leaf [expr {($combination >> $bit) & 1}]
      incr bit
    }
    lappend result $forced
  }
  return $result
}

# The value of each net, X where it is not the same on every combination
proc values_under {forced nets} {
  set leaves [cone_leaves $nets $forced]
  if {[llength $leaves] > 12} {
    force $forced
    return [lmap net $nets {net_value $net 8}]
  }
  set result {}
  foreach combination [combinations $leaves] {
    force [dict merge $forced $combination]
    set row [lmap net $nets {net_value $net 1000}]
    if {$result eq ""} {
      set result $row
    } else {
      set result [lmap first $result other $row {expr {$first eq $other ? $first : "X"}}]
    }
  }
  return $result
}

proc all_equal {values expected} {
  foreach value $values {
    if {$value ne $expected} {
      return 0
    }
  }
  return 1
}

# Control nets
# Synthesis may decode a control twice, once for each polarity, so forcing
# the net alone leaves its twin free. A control is checked instead on every
# combination of its own leaves, split by the level it takes.
proc phases {net} {
  set leaves [cone_leaves [list $net] {}]
  if {[llength $leaves] == 0 || [llength $leaves] > 12} {
    return {}
  }
  set high {}
  set low {}
  foreach combination [combinations $leaves] {
    force $combination
    switch -- [net_value $net 1000] {
      1 { lappend high [dict merge $combination [list $net 1]] }
      0 { lappend low [dict merge $combination [list $net 0]] }
      default { return {} }
    }
  }
  if {$high eq "" || $low eq ""} {
    return {}
  }
  return [list $high $low]
}

proc always {combinations others nets expected} {
  foreach combination $combinations {
    if {![all_equal [values_under [dict merge $others $combination] $nets] $expected]} {
      return 0
    }
  }
  return [expr {[llength $combinations] > 0}]
}

# Tap search
# Candidates are the nets a few gates behind a register's D, buffers looked
# through. A tap is the candidate of least depth that passes its test, and
# two of the same depth are ambiguous.
proc cone_roots {nets depth} {
  set found [dict create]
  set frontier [lmap net $nets {root_net $net}]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach node $frontier {
      set gate [logic_driver $node]
      if {$gate eq ""} continue
      foreach {name input} [lindex $gate 1] {
        if {$input eq "NULL"} continue
        set root [root_net $input]
        if {![dict exists $found $root]} {
          dict set found $root $level
          lappend next $root
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc shallowest {candidates test} {
  set best {}
  set best_depth 0
  foreach {candidate depth} $candidates {
    if {$best ne "" && $depth > $best_depth} break
    uplevel 1 [list set net $candidate]
    if {[uplevel 1 $test]} {
      lappend best $candidate
      set best_depth $depth
    }
  }
  return $best
}

proc report_tap {meaning net source} {
  say [format "tap  %-26s %-28s %-44s from %s" $meaning [$net getName] [driver_text $net] $source]
}

# Spare groups
# A group counts when every role is there and nothing is joined to it yet.
# After the scan stage a spare flop's SI, SE and QN are on its chain, so
# only its D tells whether it is in use. Its flops are on axi_clk only when
# their clock reaches the port through buffers alone, with no gate and no
# inversion.
proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return {}
    }
    set master [master_of [$source getInst]]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return {}
    }
    if {![string match BUF* $master]} {
      incr inversions
    }
    set iterm [single_input [$source getInst]]
  }
  return {}
}

set roles {nand2 nor2 inv xor2 aoi22 ao22 mux_inv flop0 flop1 tie}
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> column row role]} {
    dict set members ${column}_$row $role $inst
  }
}
set groups [dict create]
set axi_groups {}
foreach key [lsort -dictionary [dict keys $members]] {
  set group [dict get $members $key]
  if {[llength [dict keys $group]] != [llength $roles]} continue
  set low [pin_net [dict get $group tie] L]
  set unused 1
  foreach role $roles {
    foreach iterm [[dict get $group $role] getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $pin ni {CLK SI SE} && $net ne $low} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && $role ni {tie flop0 flop1} && $net ne "NULL"
          && [llength [$net getITerms]] > 1} {
        set unused 0
      }
    }
  }
  if {!$unused} continue
  dict set groups $key $group
  if {[clock_source [[dict get $group flop0] findITerm CLK]] eq {axi_clk 0}
      && [clock_source [[dict get $group flop1] findITerm CLK]] eq {axi_clk 0}} {
    lappend axi_groups $key
  }
}
say "A1 map of $::env(CHECK_DB)"
say "spare groups: [dict size $members], [dict size $groups] complete and unused,\
  [llength $axi_groups] with both flops on ungated axi_clk"

# Spare choice
# The distance of a spare is the largest of its distances to the signals it
# joins, each at its nearest copy, and to the pins it drives.
set taken [dict create]
set rows {}

proc reach {inst signals} {
  lassign [center $inst] x y
  set worst 0.0
  set chosen {}
  foreach signal $signals {
    set best {}
    foreach place $signal {
      lassign $place name place_x place_y
      set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $name $distance]
      }
    }
    lappend chosen [lindex $best 0]
    set worst [expr {max($worst, [lindex $best 1])}]
  }
  return [list $worst $chosen]
}

# An option is {role {pin signal ...}}, and the choice {distance inst role pins names}
proc nearest_spare {options loads {keys {}}} {
  if {$keys eq ""} {
    set keys [dict keys $::groups]
  }
  set best {}
  foreach option $options {
    lassign $option role pins
    set signals [concat [lmap {pin signal} $pins {set signal}] $loads]
    foreach key $keys {
      set inst [dict get $::groups $key $role]
      if {[dict exists $::taken $inst]} continue
      lassign [reach $inst $signals] distance names
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $role [lmap {pin signal} $pins {set pin}] $names]
      }
    }
  }
  return $best
}

# Each use is also kept as an edit for the ECO stage: {patch inst {pin net
# ...} output move}, where move is {iterm net} for a pin that changes net.
set edits {}

proc use_spare {patch choice output rewire {move {}}} {
  lassign $choice distance inst role pins names
  dict set ::taken $inst 1
  set cell [string toupper [string map {mux_inv inv flop0 sdfh flop1 sdfh} $role]]
  set connections [concat {*}[lmap pin $pins name [lrange $names 0 [llength $pins]-1] {list $pin $name}]]
  set inputs [join [lmap {pin name} $connections {set text $pin=$name}]]
  lappend ::rows [list $patch $cell [$inst getName] $inputs $output [format %.1f $distance] $rewire]
  lappend ::edits [list $patch $inst $connections $output $move]
  return $inst
}

# Sticky overflow flag
# The set term is any bit of the overflow count that the status counter
# adds, and the clear term is the counters' own clear. The slice samples
# read data only when a read is done, and then the status decode and the
# clear are the same, so bit 24 takes the flag ANDed with the clear.
set sticky_spares 0
set sticky_rewired 0
set counts [lmap bit {0 1 2 3 4 5 6 7} {register u_axil_regs.u_overflows.count\[$bit\]}]
set events [lmap bit {0 1 2} {register u_event_transfer.overflow_count\[$bit\]}]
set out_data [register u_axil_regs.u_r_slice.out_data\[24\]]
set skid_data [register u_axil_regs.u_r_slice.skid_data\[24\]]
set sticky_ready [expr {"NULL" ni [concat $counts $events [list $out_data $skid_data]]}]

if {$sticky_ready} {
  set count_d [lmap inst $counts {pin_net $inst D}]
  set count_qn [lmap inst $counts {pin_net $inst QN}]
  set event_qn [lmap inst $events {pin_net $inst QN}]
  set count_cone [cone_roots $count_d 3]

  # status reset: low empties every counter
  set run [shallowest $count_cone {
    expr {[set run_phases [phases $net]] ne "" && [always [lindex $run_phases 1] {} $count_d 0]}
  }]
  if {[llength $run] != 1} {
    fail "sticky: [llength $run] candidates for the status reset"
    set sticky_ready 0
  }
}
if {$sticky_ready} {
  set run [lindex $run 0]
  set quiet [lindex [phases $run] 0 0]
  foreach qn $event_qn {
    dict set quiet $qn 1
  }
  set empty [concat {*}[lmap qn $count_qn {list $qn 1}]]
  set full [concat {*}[lmap qn $count_qn {list $qn 0}]]

  # status clear: high empties the counters, low holds them
  set clear [shallowest $count_cone {
    expr {$net ne $run && [set clear_phases [phases $net]] ne ""
      && [always [lindex $clear_phases 0] $quiet $count_d 0]
      && [always [lindex $clear_phases 1] [dict merge $quiet $empty] $count_d 0]
      && [always [lindex $clear_phases 1] [dict merge $quiet $full] $count_d 1]}
  }]
  if {[llength $clear] != 1} {
    fail "sticky: [llength $clear] candidates for the status clear"
    set sticky_ready 0
  }
}
if {$sticky_ready} {
  set clear [lindex $clear 0]

  # each event bit alone adds its own weight after a clear
  for {set bit 0} {$bit < 3} {incr bit} {
    set forced [dict merge $quiet [lindex [phases $clear] 0 0]]
    foreach qn $event_qn other {0 1 2} {
      dict set forced $qn [expr {$other == $bit ? 0 : 1}]
    }
    set expected [lmap weight {0 1 2 3 4 5 6 7} {expr {$weight == $bit}}]
    if {[values_under $forced $count_d] ne $expected} {
      fail "sticky: u_event_transfer.overflow_count\[$bit\] is not input $bit of the overflow counter"
      set sticky_ready 0
    }
  }

  # read data bit 24: the net that the slice's output and skid registers
  # both load when they load at all
  set out_d [pin_net $out_data D]
  set skid_d [pin_net $skid_data D]
  set out_qn [pin_net $out_data QN]
  set skid_qn [pin_net $skid_data QN]
  set skid_cone [cone_roots [list $skid_d] 3]
  set shared {}
  dict for {net depth} [cone_roots [list $out_d] 3] {
    if {[dict exists $skid_cone $net]} {
      lappend shared $net [expr {max($depth, [dict get $skid_cone $net])}]
    }
  }
  set word [shallowest [lsort -stride 2 -index 1 -integer $shared] {
    expr {$net ni [list $out_qn $skid_qn]
      && [values_under [dict create $net 0 $out_qn 1 $skid_qn 1] [list $out_d $skid_d]] eq {0 0}
      && [values_under [dict create $net 1 $out_qn 0 $skid_qn 0] [list $out_d $skid_d]] eq {1 1}}
  }]
  if {[llength $word] != 1} {
    fail "sticky: [llength $word] candidates for read data bit 24"
    set sticky_ready 0
  }
}
if {$sticky_ready} {
  set word [lindex $word 0]
  foreach bit {0 1 2} qn $event_qn {
    report_tap "overflow_count\[$bit\] inverted" $qn "u_event_transfer.overflow_count\[$bit\]"
  }
  report_tap "status reset, high runs" $run "u_axil_regs.u_overflows.count\[7:0\] D"
  report_tap "status clear" $clear "u_axil_regs.u_overflows.count\[7:0\] D"
  report_tap "read data bit 24" $word "u_axil_regs.u_r_slice.out_data/skid_data\[24\] D"

  # the flag's group: the nearest to the taps with both flops on axi_clk
  set points [lmap net [concat $event_qn [list $run $clear $word]] {net_point [root_net $net]}]
  set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set home {}
  foreach key $axi_groups {
    lassign [center [dict get $groups $key flop0]] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$home eq "" || $distance < [lindex $home 1]} {
      set home [list $key $distance]
    }
  }
  if {$home eq ""} {
    fail "sticky: no complete spare group has both flops on ungated axi_clk"
    set sticky_ready 0
  }
}
if {$sticky_ready} {
  set group [dict get $groups [lindex $home 0]]
  say "sticky: flag in group [lindex $home 0], [format %.1f [lindex $home 1]] um from the middle of its taps"
  # after the scan stage the flag is the flop's chain net
  set flag_net [pin_net [dict get $group flop0] QN]
  set flag_name [expr {$flag_net eq "NULL" ? "a1_sticky_n" : [$flag_net getName]}]
  set signals [dict create \
    event0 [only_net [lindex $event_qn 0]] event1 [only_net [lindex $event_qn 1]] \
    event2 [only_net [lindex $event_qn 2]] clear [tap $clear] run [tap $run] \
    low [list [list [[pin_net [dict get $group tie] L] getName] {*}[center [dict get $group tie]]]] \
    a1_sticky_n [list [list $flag_name {*}[center [dict get $group flop0]]]] \
    a1_sticky_word_a0 [list [list a1_sticky_word_a0 {*}[net_point $word]]]]

  # Each gate is taken in the flag's group when its role is free there,
  # else in the nearest group. The last one drives the old read data net,
  # whose driver moves to a new net.
  set gates [list \
    nand2 a1_sticky_any01 {A event0 B event1} \
    inv a1_sticky_none01 {A a1_sticky_any01} \
    aoi22 a1_sticky_set {A1 a1_sticky_none01 A2 event2 B1 low B2 low} \
    nor2 a1_sticky_hold {A a1_sticky_n B clear} \
    ao22 a1_sticky_next {A1 run A2 a1_sticky_set B1 run B2 a1_sticky_hold} \
    flop0 a1_sticky_n {D a1_sticky_next} \
    mux_inv a1_sticky {A a1_sticky_n} \
    xor2 a1_sticky_read {A a1_sticky B a1_sticky_hold} \
    ao22 [$word getName] {A1 a1_sticky_read A2 a1_sticky_read B1 a1_sticky_word_a0 B2 a1_sticky_word_a0}]
  foreach {role output inputs} $gates {
    set option [list [list $role [concat {*}[lmap {pin name} $inputs {list $pin [dict get $signals $name]}]]]]
    set choice [nearest_spare $option {} [list [lindex $home 0]]]
    if {$choice eq ""} {
      set choice [nearest_spare $option {}]
    }
    if {$choice eq ""} {
      fail "sticky: no free $role for $output"
      break
    }
    set rewire ""
    set move {}
    if {$output eq [$word getName]} {
      set rewire "[driver_text $word]: [$word getName] -> a1_sticky_word_a0"
      set move [list [driver $word] a1_sticky_word_a0]
      incr sticky_rewired
    }
    set shown [expr {$output eq "a1_sticky_n" ? $flag_name : $output}]
    set inst [use_spare sticky $choice $shown $rewire $move]
    dict set signals $output [list [list $shown {*}[center $inst]]]
    incr sticky_spares
  }
}

# Rounding
# On the load cycle A0's next remainder and quotient are 0, and A1 loads
# normalized[31:17] there, which is the divisor's next value on that cycle.
# Each bit takes the first way that its netlist allows:
#
#   pass     the D gate's clear pin moves from not-load to a net of the
#            divisor's mux that is 1 off load and the divisor's D on load
#   invert   as pass, through a spare inverter of a net that is 0 off load
#            and the divisor's D inverted on load
#   or       as pass, through a spare XOR2 or AO22 of not-load and a net that
#            is exactly load & normalized, or a spare AO22 of not-load and the
#            divisor's D
#   product  a spare XOR2 or AO22 ORs load & normalized into the old next
#            state, and the flop's D moves to the spare
#   load     a spare AO22 of load and the divisor's D ORs into the old next
#            state, and the flop's D moves to the spare
#
# The first three keep the spare off the late hold path, which ends at the
# D gate's keep input.
#
# pass, invert and or need the D gate's keep input, a NAND2 of the flop's QN
# and the hold control, to be 1 on load, where hold is 1. A spare AO22 drives
# the hold net with hold & not-load instead, the hold gate moves to
# a1_round_hold, and the D gates' OR pair follows it there. load is a single
# AND3x1 that already drives the divisor's mux, so a spare on it comes last.
#
# load is checked on every combination of its own leaves: high, every
# target's next state is 0, and low, every divisor bit holds.
proc load_phases {load target_d divisor_d divisor_qn} {
  set result [phases $load]
  lassign $result high low
  if {$result eq "" || ![always $high {} $target_d 0]} {
    return {}
  }
  foreach stored {0 1} {
    set hold [concat {*}[lmap qn $divisor_qn {list $qn [expr {1 - $stored}]}]]
    if {![always $low $hold $divisor_d $stored]} {
      return {}
    }
  }
  return $result
}

proc is_product {net divisor_net high low} {
  foreach combination $low {
    if {[values_under $combination [list $net]] ne "0"} {
      return 0
    }
  }
  foreach combination $high {
    foreach level {0 1} {
      if {[values_under [dict merge $combination [list $net $level]] [list $divisor_net]] ne $level} {
        return 0
      }
    }
  }
  return 1
}

proc levels {net combinations} {
  return [lsort -unique [lmap combination $combinations {values_under $combination [list $net]}]]
}

# Data nets are X at once, so the first miss ends the search
proc always_at {net combinations level} {
  foreach combination $combinations {
    if {[values_under $combination [list $net]] ne $level} {
      return 0
    }
  }
  return 1
}

# On load, net forced to a level gives the divisor's D that level, or its
# inverse
proc follows {net divisor_net high inverted} {
  foreach combination $high {
    foreach level {0 1} {
      set expected [expr {$inverted ? 1 - $level : $level}]
      if {[values_under [dict merge $combination [list $net $level]] [list $divisor_net]] ne $expected} {
        return 0
      }
    }
  }
  return 1
}

proc net_object {name} {
  set net [$::block findNet $name]
  return [expr {$net eq "NULL" ? $name : $net}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_of {inst} {
  return [list [list [$inst getName] {*}[center $inst]]]
}

# Registers whose D is within a few gates after a cell
proc registers_after {inst depth} {
  set found {}
  set seen [dict create $inst 1]
  set frontier [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $frontier {
      set output [output_iterm $cell]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set other [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen $other]} continue
        dict set seen $other 1
        if {[regexp {^(SDFH|DFFHQN)} [master_of $other]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found [$load getNet]
          }
          continue
        }
        lappend next $other
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# A load of the hold tree may see hold & not-load when every register after
# it keeps its value on load. The values are kept for the check after the
# plan.
set hold_checks [dict create]

proc hold_safe {net inst high} {
  if {[dict exists $::structured_cells $inst]} {
    return 1
  }
  set registers [registers_after $inst 3]
  if {[llength $registers] == 0 || [llength $registers] > 64} {
    return 0
  }
  foreach register $registers {
    if {[dict exists $::structured_targets $register]} continue
    foreach combination $high {
      set before [values_under $combination [list $register]]
      if {$before eq "X" || [values_under [dict merge $combination [list $net 0]] [list $register]] ne $before} {
        return 0
      }
      dict set ::hold_checks [list $register $combination] $before
    }
  }
  return 1
}

# A tree net takes hold & not-load when all its cells allow it. A buffer
# below whose cells do not is fed from a1_round_hold.
proc plan_hold {net high} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [master_of $inst]]} {
      lappend buffers $inst
    } elseif {![hold_safe $net $inst $high]} {
      return 0
    }
  }
  lappend ::switched $net
  foreach buffer $buffers {
    if {![plan_hold [[output_iterm $buffer] getNet] $high]} {
      lappend ::refed $buffer
    }
  }
  return 1
}

proc nearest_place {inst places} {
  lassign [center $inst] x y
  set best {}
  foreach place $places {
    lassign $place name place_x place_y
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return [lindex $best 0]
}

set rewires {}
set rewire_rows {}

proc rewire_cell {patch inst moves} {
  set text {}
  foreach {pin name} $moves {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lappend text "$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $name"
    if {[$iterm isInputSignal]} {
      dict set ::pin_moves [list [$inst getName] $pin] [net_object $name]
    }
  }
  lappend ::rewires [list $patch $inst $moves]
  lappend ::rewire_rows [list $patch [master_of $inst] [$inst getName] [join $text ", "]]
}

proc cell_record {inst} {
  set inputs [concat {*}[lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    list [[$iterm getMTerm] getName] [$iterm getNet]
  }]]
  return [list [master_of $inst] [[[output_iterm $inst] getMTerm] getName] $inputs]
}

proc spare_driver {inst connections output} {
  set inputs [concat {*}[lmap {pin name} $connections {list $pin [net_object $name]}]]
  dict set ::new_drivers [net_object $output] \
    [list [master_of $inst] [[[output_iterm $inst] getMTerm] getName] $inputs]
}

set rounding_spares 0
set rounding_rewired 0
set reciprocals {}
foreach name [lsort -dictionary [dict keys $registers]] {
  if {[regexp {^(.*u_reciprocal)\.divisor\[0\]$} $name -> prefix]} {
    lappend reciprocals $prefix
  }
}
if {[llength $reciprocals] == 0} {
  fail "rounding: no reciprocal divisor registers"
}
if {[llength $reciprocals] > 1} {
  say "rounding: [llength $reciprocals] reciprocals, each mapped alone"
}

foreach prefix $reciprocals {
  set tag [expr {[llength $reciprocals] > 1 ? "_[lsearch -exact $reciprocals $prefix]" : ""}]
  set divisors {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend divisors [register $prefix.divisor\[$bit\]]
  }

  # remainder[1:0] take normalized[31:30], quotient[12:0] normalized[29:17]
  set targets [list remainder\[1\] 15 remainder\[0\] 14]
  for {set bit 12} {$bit >= 0} {incr bit -1} {
    lappend targets quotient\[$bit\] [expr {$bit + 1}]
  }
  set target_insts [lmap {target source} $targets {register $prefix.$target}]
  if {"NULL" in [concat $divisors $target_insts]} continue
  set divisor_d [lmap inst $divisors {pin_net $inst D}]
  set divisor_qn [lmap inst $divisors {pin_net $inst QN}]
  set target_d [lmap inst $target_insts {pin_net $inst D}]

  set load [shallowest [cone_roots $divisor_d 2] {
    expr {[load_phases $net $target_d $divisor_d $divisor_qn] ne ""}
  }]
  if {[llength $load] != 1} {
    fail "rounding $prefix: [llength $load] candidates for load"
    continue
  }
  set load [lindex $load 0]
  lassign [load_phases $load $target_d $divisor_d $divisor_qn] high low
  report_tap load $load "$prefix.divisor\[15:0\] D"

  # Clear and hold controls of the D gates
  set gates [lmap old $target_d {[driver $old] getInst}]
  set clear_roots [dict create]
  set hold_roots [dict create]
  foreach gate $gates target_inst $target_insts {
    set qn [pin_net $target_inst QN]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {[always_at $net $high 0] && [always_at $net $low 1]} {
        dict incr clear_roots [root_net $net]
      }
      set source [driver $net]
      if {$source eq "NULL" || ![string match NAND2* [master_of [$source getInst]]]} continue
      foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne $qn && [always_at [$input getNet] $high 1]} {
          dict incr hold_roots [root_net [$input getNet]]
        }
      }
    }
  }
  set clear [lindex [lsort -stride 2 -index 1 -integer -decreasing $clear_roots] 0]
  set hold [lindex [lsort -stride 2 -index 1 -integer -decreasing $hold_roots] 0]
  if {$clear ne ""} {
    report_tap "not-load, clears D" $clear "$prefix remainder/quotient D gates"
  }
  if {$hold ne "" && [driver $hold] ne "NULL"} {
    report_tap "hold, 1 on load" $hold "$prefix remainder/quotient keep NAND2s"
  } else {
    set hold ""
  }

  # Shape of each D gate: clear pin, OR pair pins on hold, keep NAND2
  set bits {}
  set structured_cells [dict create]
  set structured_targets [dict create]
  foreach {target source} $targets target_inst $target_insts old $target_d gate $gates {
    set divisor_net [lindex $divisor_d $source]
    set bit [dict create target $target target_inst $target_inst old $old gate $gate \
      divisor_net $divisor_net new_net a1_round${tag}_[string map {\[ "" \] ""} $target]]
    report_tap "normalized\[[expr {16 + $source}]\] on load" $divisor_net "$prefix.divisor\[$source\] D"
    report_tap "$target next, A0" $old "$prefix.$target D"

    set shape {}
    if {$clear ne "" && $hold ne ""} {
      set qn [pin_net $target_inst QN]
      set clear_pin ""
      set hold_pins {}
      set keep ""
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[root_net $net] eq $clear} {
          set clear_pin $pin
        } elseif {[root_net $net] eq $hold} {
          lappend hold_pins $pin
        } elseif {[driver $net] ne "NULL" && [string match NAND2* [master_of [[driver $net] getInst]]]} {
          set inputs [lmap input [[[driver $net] getInst] getITerms] {
            if {![$input isInputSignal]} continue
            set input
          }]
          set on_hold [lsearch -inline -all [lmap input $inputs {expr {[root_net [$input getNet]] eq $hold ? [[$input getMTerm] getName] : ""}}] ?*]
          set on_qn [lsearch -inline -all [lmap input $inputs {expr {[$input getNet] eq $qn ? 1 : ""}}] ?*]
          if {[llength $on_hold] == 1 && [llength $on_qn] == 1} {
            set keep [list [[driver $net] getInst] [lindex $on_hold 0]]
          }
        }
      }
      if {$clear_pin ne "" && [llength $hold_pins] && $keep ne ""} {
        set shape [list $clear_pin $hold_pins {*}$keep]
      }
    }

    # the divisor's D, or its inverse, passed on load by a net that is fixed
    # off load
    set roots [cone_roots [list $divisor_net] 2]
    set pass [shallowest $roots {expr {$net ni [list $clear $load]
      && [follows $net $divisor_net $high 0] && [always_at $net $low 1]}}]
    set invert [shallowest $roots {expr {$net ni [list $clear $load]
      && [follows $net $divisor_net $high 1] && [always_at $net $low 0]}}]
    set product [shallowest $roots {expr {$net ne $load
      && [follows $net $divisor_net $high 0] && [always_at $net $low 0]}}]

    # The RTL's kept rounding tap of this bit feeds nothing else, so it goes
    # before a net of the divisor's mux. It lies outside the divisor's cone,
    # so only its name and its 0 off load are checked here; the A1
    # equivalence check proves the rest.
    set round_tap [$block findNet "$prefix.round_tap\\\[[expr {$source - 1}]\\\]"]
    if {$round_tap ne "NULL" && [always_at $round_tap $low 0]} {
      set product [list $round_tap]
    }

    if {$shape ne "" && [llength $pass] == 1} {
      dict set bit way pass
      dict set bit source_net [lindex $pass 0]
    } elseif {$shape ne "" && [llength $invert] == 1} {
      dict set bit way invert
      dict set bit source_net [lindex $invert 0]
    } elseif {$shape ne "" && [llength $product] == 1} {
      dict set bit way or
      dict set bit source_net [lindex $product 0]
    } elseif {[llength $product] == 1} {
      dict set bit way product
      dict set bit source_net [lindex $product 0]
    } elseif {$shape ne ""} {
      dict set bit way or
      dict set bit source_net $divisor_net
    } else {
      dict set bit way load
      dict set bit source_net $divisor_net
    }
    dict set bit shape $shape
    if {[dict get $bit way] in {pass invert or}} {
      dict set structured_cells $gate 1
      dict set structured_cells [lindex $shape 2] 1
      dict set structured_targets $old 1
    }
    report_tap "[dict get $bit way] source" [dict get $bit source_net] "$prefix.divisor\[$source\] D"
    lappend bits $bit
  }

  # Hold tree: which nets take hold & not-load, which buffers keep hold
  set switched {}
  set refed {}
  set structured [llength [dict keys $structured_cells]]
  if {$structured && ![plan_hold $hold $high]} {
    say "rounding: the hold net itself loads a cell that needs hold on load"
    set structured 0
  }

  # The hold plan costs the AO22, the hold gate, each refed buffer, each D
  # gate and each keep NAND2 left on a net that keeps hold. Where repair has
  # buffered the hold net into copies that also feed other registers, that
  # can exceed the two gates a bit of the load way, which then serves every
  # bit.
  if {$structured} {
    set structured_cost [expr {2 + [llength $refed]}]
    set plain_cost 0
    foreach bit $bits {
      incr plain_cost 2
      set way [dict get $bit way]
      if {$way eq "pass"} {
        incr structured_cost
      } else {
        incr structured_cost 2
      }
      if {$way in {pass invert or}} {
        lassign [dict get $bit shape] clear_pin hold_pins keep_gate keep_pin
        if {[[$keep_gate findITerm $keep_pin] getNet] ni $switched} {
          incr structured_cost
        }
      }
    }
    if {$structured_cost > $plain_cost} {
      say "rounding: the hold plan takes $structured_cost gates, the load way $plain_cost"
      set structured 0
    }
  }
  # Without the hold plan a bit with a load & normalized net takes the
  # product way, and only the others hang a spare on load.
  if {!$structured} {
    set bits [lmap bit $bits {
      if {[dict get $bit way] eq "or" && [dict get $bit source_net] ne [dict get $bit divisor_net]} {
        dict set bit way product
      } elseif {[dict get $bit way] in {pass invert or}} {
        dict set bit way load
        dict set bit source_net [dict get $bit divisor_net]
      }
      set bit
    }]
  }

  if {$structured} {
    set hold_gate [[driver $hold] getInst]
    set hold_name a1_round${tag}_hold
    set hold_places [concat [list [list $hold_name {*}[center $hold_gate]]] \
      [lmap buffer $refed {list [[[output_iterm $buffer] getNet] getName] {*}[center $buffer]}]]
    set switched_places [lmap net $switched {list [$net getName] {*}[net_point $net]}]
    foreach buffer $refed {
      say "rounding: [$buffer getName] ([master_of $buffer]) keeps hold, fed from $hold_name"
    }

    # hold & not-load on the old hold net
    set load_points [lmap iterm [$hold getITerms] {
      if {![$iterm isInputSignal]} continue
      center [$iterm getInst]
    }]
    set middle [list [$hold getName] \
      [expr {[tcl::mathop::+ {*}[lmap point $load_points {lindex $point 0}]] / [llength $load_points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $load_points {lindex $point 1}]] / [llength $load_points]}]]
    # from the hold gate itself, as a kept buffer would add a stage
    set hold_source [lrange $hold_places 0 0]
    set option [list ao22 [list A1 $hold_source A2 [tap $clear] B1 $hold_source B2 [tap $clear]]]
    set choice [nearest_spare [list $option] [list [list $middle]]]
    if {$choice eq ""} {
      fail "rounding $prefix: no free AO22 for hold & not-load"
      continue
    }
    set inst [use_spare rounding $choice [$hold getName] ""]
    incr rounding_spares
    dict set new_drivers $hold_name [cell_record $hold_gate]
    spare_driver $inst [lindex $edits end 2] [$hold getName]
    rewire_cell rounding $hold_gate [list [[[output_iterm $hold_gate] getMTerm] getName] $hold_name]
    incr rounding_rewired
    foreach buffer $refed {
      rewire_cell rounding $buffer [list [[[single_input $buffer] getMTerm] getName] $hold_name]
      incr rounding_rewired
    }
  }

  # Spares, the nearest bit and spare first, so that no bit takes a far
  # spare while a nearer one goes to a bit with other choices. A bit's choice
  # is found again only when its spare has gone. Bits with a single spare
  # kind go before the others, since a group has one AO22.
  set pending {}
  foreach bit $bits {
    dict with bit {}
    set gate_place [place_of $gate]
    set flop_place [list [list [$target_inst getName]/D {*}[center $target_inst]]]
    switch $way {
      pass {
        set options {}
      }
      invert {
        set signal [only_net $source_net]
        set options [list [list inv [list A $signal]] [list mux_inv [list A $signal]] \
          [list nand2 [list A $signal B $signal]] [list nor2 [list A $signal B $signal]]]
        set loads [list $gate_place]
      }
      or {
        set options [list [list ao22 [list A1 [tap $clear] A2 [tap $clear] \
          B1 [only_net $source_net] B2 [only_net $source_net]]]]
        if {$source_net ne $divisor_net} {
          lappend options [list xor2 [list A [tap $clear] B [only_net $source_net]]]
        }
        set loads [list $gate_place]
      }
      product {
        set options [list [list xor2 [list A [only_net $old] B [only_net $source_net]]] \
          [list ao22 [list A1 [only_net $source_net] A2 [only_net $source_net] \
            B1 [only_net $old] B2 [only_net $old]]]]
        set loads [list $flop_place]
      }
      load {
        set options [list [list ao22 [list A1 [tap $load] A2 [only_net $source_net] \
          B1 [only_net $old] B2 [only_net $old]]]]
        set loads [list $flop_place]
      }
    }
    dict set bit options $options
    dict set bit loads $loads
    lappend pending $bit
  }

  proc rewire_gate {bit clear_name} {
    dict with bit {}
    lassign $shape clear_pin hold_pins keep_gate keep_pin
    set moves [list $clear_pin $clear_name]
    foreach pin $hold_pins {
      if {[[$gate findITerm $pin] getNet] in $::switched} {
        lappend moves $pin [nearest_place $gate $::hold_places]
      }
    }
    rewire_cell rounding $gate $moves
    incr ::rounding_rewired
    if {[[$keep_gate findITerm $keep_pin] getNet] ni $::switched} {
      rewire_cell rounding $keep_gate [list $keep_pin [nearest_place $keep_gate $::switched_places]]
      incr ::rounding_rewired
    }
  }

  foreach bit $pending {
    if {[dict get $bit way] eq "pass"} {
      rewire_gate $bit [[dict get $bit source_net] getName]
    }
  }
  set pending [lmap bit $pending {
    if {[dict get $bit way] eq "pass"} continue
    set bit
  }]
  set choices [lmap bit $pending {nearest_spare [dict get $bit options] [dict get $bit loads]}]
  while {[llength $pending]} {
    set best_index -1
    set index 0
    foreach choice $choices bit $pending {
      set rank [list [expr {[llength [dict get $bit options]] > 1}] [lindex $choice 0]]
      if {$choice ne "" && ($best_index < 0 || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1]))} {
        set best_index $index
        set best_rank $rank
      }
      incr index
    }
    if {$best_index < 0} {
      foreach bit $pending {
        fail "rounding $prefix: no free spare for [dict get $bit target]"
      }
      break
    }
    set bit [lindex $pending $best_index]
    dict with bit {}
    if {$way in {product load}} {
      set inst [use_spare rounding [lindex $choices $best_index] $new_net \
        "[$target_inst getName]/D: [$old getName] -> $new_net" [list [$target_inst findITerm D] $new_net]]
      incr rounding_rewired
    } else {
      set inst [use_spare rounding [lindex $choices $best_index] $new_net ""]
      rewire_gate $bit $new_net
    }
    spare_driver $inst [lindex $edits end 2] $new_net
    incr rounding_spares
    set pending [lreplace $pending $best_index $best_index]
    set choices [lreplace $choices $best_index $best_index]
    set choices [lmap bit $pending choice $choices {
      expr {[lindex $choice 1] eq $inst ? [nearest_spare [dict get $bit options] [dict get $bit loads]] : $choice}
    }]
  }

  # Check of the plan, with its edits seen by the evaluator
  set logic [dict create]
  if {$structured} {
    foreach combination $high {
      if {[values_under $combination [list $hold]] ne 0} {
        fail "rounding $prefix: the new hold net is not 0 on load"
        break
      }
    }
    foreach combination $low {
      lassign [values_under $combination [list $hold $hold_name]] now before
      if {$now ne $before || $now eq "X"} {
        fail "rounding $prefix: the new hold net differs from hold off load"
        break
      }
    }
    dict for {key before} $hold_checks {
      lassign $key register combination
      if {[values_under $combination [list $register]] ne $before} {
        fail "rounding $prefix: [$register getName] changes on load with the new hold net"
        break
      }
    }
  }
  foreach bit $bits {
    dict with bit {}
    if {$way in {product load}} {
      if {[levels $old $high] ne 0} {
        fail "rounding $prefix: $target next state is not 0 on load"
      }
      continue
    }
    set clear_net [net_object [expr {$way eq "pass" ? [$source_net getName] : $new_net}]]
    if {[levels $clear_net $low] ne 1} {
      fail "rounding $prefix: the new clear of $target is not 1 off load"
    }
    foreach combination $high {
      foreach level {0 1} {
        if {[values_under [dict merge $combination [list $clear_net $level]] [list $old]] ne $level} {
          fail "rounding $prefix: $target D does not follow its new clear on load"
          break
        }
        lassign [values_under [dict merge $combination [list $source_net $level]] [list $clear_net $divisor_net]] now expected
        if {$now ne $expected || $now eq "X"} {
          fail "rounding $prefix: the new clear of $target is not the divisor's D on load"
          break
        }
      }
    }
  }
  set logic [dict create]
  set pin_moves [dict create]
  set new_drivers [dict create]
}
# Table and counts
say ""
say [format "%-8s %-5s %-18s %-72s %-24s %6s  %s" patch cell spare inputs output um rewired]
foreach row $rows {
  lassign $row patch cell spare inputs output distance rewire
  say [format "%-8s %-5s %-18s %-72s %-24s %6s  %s" $patch $cell $spare $inputs $output $distance $rewire]
}
say ""
if {[llength $rewire_rows]} {
  say [format "%-8s %-22s %-14s %s" patch cell rewired pins]
  foreach row $rewire_rows {
    say [format "%-8s %-22s %-14s %s" {*}$row]
  }
  say ""
}
foreach {patch spares rewired} [list sticky $sticky_spares $sticky_rewired rounding $rounding_spares $rounding_rewired] {
  set total [expr {$spares + $rewired}]
  say "$patch: $spares spare gates + $rewired rewired cells = $total (limit $limit)"
  if {$total > $limit} {
    fail "$patch needs $total gates"
  }
}

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $lines "\n"]
close $stream

if {[llength $failures]} {
  puts "A1 FAIL [llength $failures] problems, table in $out"
  exit 1
}
puts "A1 PASS, table in $out"
