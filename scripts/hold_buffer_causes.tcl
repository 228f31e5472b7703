# Hold buffers of a database by the pins they pad: make hold-buffer-causes [CHECK_DB=...]
# A hold buffer is an instance that repair_timing named hold*. Each chain
# is followed to the pins beyond it and counted once per kind of pin.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "HOLD_CAUSES FAIL no database"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Pins beyond a hold buffer, through any further hold buffers
proc sinks_of {inst} {
  set found {}
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $found
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend found {*}[sinks_of $load]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  return $found
}

proc kind_of {sink} {
  if {$sink eq "port"} {
    return "output port"
  }
  set master [[$sink getInst] getMaster]
  set pin [[$sink getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match SDF* [$master getName]]} {
    if {$pin eq "SI"} {
      return "scan input (SI)"
    }
    if {$pin eq "SE"} {
      return "scan enable (SE)"
    }
    return "flop data (D)"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  if {[string match DLL* [$master getName]]} {
    return "lockup latch"
  }
  return "other cell"
}

# Count buffers at the head of each chain, by the kind of the pins padded
set buffers 0
set chains [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  set driver_is_hold 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [is_hold_buffer [$source getInst]]} {
          set driver_is_hold 1
        }
      }
    }
  }
  if {$driver_is_hold} {
    continue
  }
  set kinds [lsort -unique [lmap sink [sinks_of $inst] {kind_of $sink}]]
  if {[llength $kinds] == 0} {
    set kinds {unloaded}
  }
  set key [join $kinds " + "]
  dict lappend chains $key $inst
}

# Buffers per kind, counted along every chain
proc chain_length {inst} {
  set length 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [is_hold_buffer [$load getInst]]} {
          incr length [chain_length [$load getInst]]
        }
      }
    }
  }
  return $length
}
if {$buffers == 0} {
  puts "HOLD_CAUSES FAIL no instance named hold* in $::env(CHECK_DB)"
  exit 1
}
puts [format "HOLD_CAUSES %d hold buffers in %s" $buffers $::env(CHECK_DB)]
dict for {key heads} $chains {
  set total 0
  foreach head $heads {
    incr total [chain_length $head]
  }
  puts [format "HOLD_CAUSES %-40s %6d chains %6d buffers" $key [llength $heads] $total]
}
