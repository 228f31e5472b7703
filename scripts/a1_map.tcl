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

proc logic_driver {net} {
  if {[dict exists $::logic $net]} {
    return [dict get $::logic $net]
  }
  set result {}
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [master_of $inst]
    set pin [[$source getMTerm] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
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
    set expression [dict get $::functions $master/$pin]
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
# The dividend's low part enters on the load cycle, when A0's next state of
# the remainder and quotient is 0. An AO22 of load and the divisor's next
# value ORs it in, both B inputs on the old next state. Where the divisor's
# mux has a net that is exactly load & normalized, an XOR2 of it with the
# old next state does the same, as the two are never 1 together.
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
set pending {}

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

  foreach {target source} $targets target_inst $target_insts old $target_d {
    set divisor_net [lindex $divisor_d $source]
    set new_net a1_round${tag}_[string map {\[ "" \] ""} $target]
    report_tap "normalized\[[expr {16 + $source}]\] on load" $divisor_net "$prefix.divisor\[$source\] D"
    report_tap "$target next, A0" $old "$prefix.$target D"

    set product [shallowest [cone_roots [list $divisor_net] 2] {
      expr {$net ne $load && [is_product $net $divisor_net $high $low]}
    }]
    set options [list [list ao22 [list A1 [tap $load] A2 [only_net $divisor_net] \
      B1 [only_net $old] B2 [only_net $old]]]]
    if {[llength $product] == 1} {
      set product [lindex $product 0]
      report_tap "load & normalized\[[expr {16 + $source}]\]" $product "$prefix.divisor\[$source\] D"
      lappend options [list xor2 [list A [only_net $old] B [only_net $product]]]
    }
    set loads [list [list [list [$target_inst getName]/D {*}[center $target_inst]]]]
    lappend pending [list $prefix $target $target_inst $old $new_net $options $loads]
  }
}

# The nearest bit and spare go first, so that no bit takes a far spare
# while a nearer one goes to a bit with other choices. A bit's choice is
# found again only when its spare has gone.
set choices [lmap bit $pending {nearest_spare [lindex $bit 5] [lindex $bit 6]}]
while {[llength $pending]} {
  set best_index -1
  set index 0
  foreach choice $choices {
    if {$choice ne "" && ($best_index < 0 || [lindex $choice 0] < [lindex $choices $best_index 0])} {
      set best_index $index
    }
    incr index
  }
  if {$best_index < 0} {
    foreach bit $pending {
      fail "rounding [lindex $bit 0]: no free spare for [lindex $bit 1]"
    }
    break
  }
  lassign [lindex $pending $best_index] prefix target target_inst old new_net options loads
  set inst [use_spare rounding [lindex $choices $best_index] $new_net \
    "[$target_inst getName]/D: [$old getName] -> $new_net" [list [$target_inst findITerm D] $new_net]]
  incr rounding_spares
  incr rounding_rewired
  set pending [lreplace $pending $best_index $best_index]
  set choices [lreplace $choices $best_index $best_index]
  set choices [lmap bit $pending choice $choices {
    expr {[lindex $choice 1] eq $inst ? [nearest_spare [lindex $bit 5] [lindex $bit 6]] : $choice}
  }]
}

# Table and counts
say ""
say [format "%-8s %-5s %-18s %-72s %-24s %6s  %s" patch cell spare inputs output um rewired]
foreach row $rows {
  lassign $row patch cell spare inputs output distance rewire
  say [format "%-8s %-5s %-18s %-72s %-24s %6s  %s" $patch $cell $spare $inputs $output $distance $rewire]
}
say ""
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
