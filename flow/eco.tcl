# Post-route repair: slew, clock pins, setup and hold on the routed database
#
# Each part runs in an OpenROAD session of its own: the clock edits, their
# detailed route, the data repair, its detailed route, and the finish
# (flow/eco_edit.tcl, flow/eco_route.tcl). In run rel2 a DRT-1231 (a pin
# without an access point) stopped the repair's detailed route, and every
# route that followed in the same session stopped with violations (16 and
# 93) that neither more iterations nor a new route of every net removed.
# A new session reads the database afresh.

set dir $::env(FLOW_DIR)
set reports $dir/reports
file mkdir $reports

# Runs a script in a new session. Returns its exit status; a session that
# could not start is an error.
proc session {script settings} {
  set command [list env {*}$settings openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script]
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      return [lindex $code 2]
    }
    error "ECO: $script did not run: $message"
  }
  return 0
}

proc edit_part {part input step {round 0}} {
  set settings [list ECO_PART=$part ECO_INPUT=$input ECO_STEP=$step ECO_ROUND=$round]
  set status [session flow/eco_edit.tcl $settings]
  # In run rel11 the incremental global route of the first repair round
  # stopped with GRT-0703 (no route segment at a pin) after two hold
  # buffers had been taken out, each on a two-pin net of its own. Such a
  # round is run again without taking hold buffers out.
  if {$status && $part eq "repair"} {
    puts "ECO: $step failed with status $status, run again keeping the hold buffers"
    set status [session flow/eco_edit.tcl [concat $settings ECO_KEEP_HOLD=1]]
  }
  if {$status} {
    error "ECO: part $part failed with status $status"
  }
}

# Violations that the router left in a -output_drc report
proc violation_count {report} {
  if {![file exists $report]} {
    error "ECO: no router report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^violation type:} $text]
}

# Detailed route of an edit part's database. A session that stops on
# DRT-1231 names the pins (status 3); their nets lose their wires too, and
# the route is run again in a new session. Should more violations remain
# than the route stage left, every signal net is routed again on the same
# guides, in a new session.
proc route_part {step output} {
  set dir $::env(FLOW_DIR)
  set reports $dir/reports
  set input $dir/5_eco_${step}_grt.odb
  set stream [open $dir/5_eco_${step}_grt.count]
  lassign [read $stream] cells nets
  close $stream
  if {$cells == 0 && $nets == 0} {
    puts "ECO: $step, nothing changed, no route"
    file copy -force $input $output
    return
  }
  set report $reports/5_eco_${step}_drc.rpt
  set start [violation_count $reports/5_route_drc.rpt]
  set destroy $dir/5_eco_${step}_destroy.txt
  file delete -force $destroy $report
  foreach mode {changed all} {
    for {set attempt 1} {1} {incr attempt} {
      set status [session flow/eco_route.tcl [list ECO_ROUTE_IN=$input ECO_ROUTE_OUT=$output \
        ECO_ROUTE_REPORT=$report ECO_ROUTE_DESTROY=$destroy ECO_ROUTE_MODE=$mode]]
      if {$status == 0} break
      if {$status != 3 || $attempt >= 4} {
        error "ECO: $step, detailed route ($mode) failed with status $status"
      }
      puts "ECO: $step, DRT-1231, route attempt [expr {$attempt + 1}]"
    }
    set count [violation_count $report]
    puts "ECO: $step, $count router violations ($mode nets routed), $start after routing"
    if {$count <= $start} {
      return
    }
  }
  error "ECO: $step, $count router violations left, $start after routing"
}

# Clock edits. With the balancing on, they run in two rounds, the second
# on the first's routed and extracted wires, since a resized cell's nets
# are routed again.
set input 5_route.odb
set clock_steps {clock 5_1_clock.odb}
if {$::env(ECO_CLOCK_BALANCE)} {
  lappend clock_steps clock2 5_1_clock2.odb
}
# ECO_RESUME=1 takes the routed rounds from an earlier run of this stage on
# the same routed database, for a run stopped after them.
proc resumed {input output} {
  set dir $::env(FLOW_DIR)
  return [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) && [file exists $dir/$output]
                && [file mtime $dir/$output] > [file mtime $dir/$input]}]
}

foreach {step output} $clock_steps {
  if {[resumed $input $output]} {
    puts "ECO: $step, taken from $output of an earlier run"
  } else {
    edit_part clock $input $step
    route_part $step $dir/$output
  }
  set input $output
}

# Rounds of data repair. The first two rounds always run: in a trial on
# rel2's routed layout, one SRAM address input missed hold at FF by 2.9 ps
# once the first round's 624 hold buffers had their wires, and the second
# round closed it. In run rel3 the second round's routes left one butterfly
# endpoint 3.2 ps short of setup, so up to three more rounds follow while
# the extracted layout misses anything.
foreach {round step output} {1 repair 5_2_repair.odb 2 hold 5_3_hold.odb 3 round3 5_4_round3.odb 4 round4 5_5_round4.odb
                             5 round5 5_6_round5.odb} {
  if {[resumed $input $output]} {
    puts "ECO: $step, taken from $output of an earlier run"
  } else {
    edit_part repair $input $step $round
    route_part $step $dir/$output
  }
  set input $output
  set stream [open $dir/5_eco_${step}_grt.count]
  set changes [string trim [read $stream]]
  close $stream
  if {$round > 2 && $changes eq "0 0"} break
}
# Hold on the results port's own branches
# In run rel21 the rounds left the paths from m_axis_result_tready to the
# result slice at -20 ps of hold at FF with under 16 ps of setup at SS at
# their data pins, while the gate inputs where the short paths leave the
# long ones had 60 to 86 ps. Up to three last rounds put the hold buffers
# there, since a padded branch can leave a second short branch to the same
# pin (rel21: result_tdata[31] through two inputs of one gate).
foreach {step output} {branch 5_7_branch.odb branch2 5_8_branch2.odb branch3 5_9_branch3.odb} {
  if {[resumed $input $output]} {
    puts "ECO: $step, taken from $output of an earlier run"
  } else {
    edit_part branch $input $step
    route_part $step $dir/$output
  }
  set input $output
  set stream [open $dir/5_eco_${step}_grt.count]
  set changes [string trim [read $stream]]
  close $stream
  if {$changes eq "0 0"} break
}

# The branch buffers take setup down to the repair's margin at their pins
# on estimated wires, and in rel21 the routed result read +0.97 ps here and
# -0.60 ps at sign-off (result_tdata[45]), so a last repair round follows.
if {[resumed $input 5_10_last.odb]} {
  puts "ECO: last, taken from 5_10_last.odb of an earlier run"
} else {
  edit_part repair $input last 6
  route_part last $dir/5_10_last.odb
}
set input 5_10_last.odb

edit_part finish $input finish
