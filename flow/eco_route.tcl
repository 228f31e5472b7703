# Detailed route of a post-route edit, in a session of its own (flow/eco.tcl)
#
# ECO_ROUTE_MODE changed: route the nets without wires on their guides.
# ECO_ROUTE_MODE all: every signal net loses its wire and is routed again on
# the same guides.
# Nets listed in ECO_ROUTE_DESTROY lose their wires first. A DRT-1231 adds
# its pins' nets to that list and ends the session with status 3.

source flow/setup.tcl
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$::env(ECO_ROUTE_MODE) eq "all" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
if {[file exists $::env(ECO_ROUTE_DESTROY)]} {
  set stream [open $::env(ECO_ROUTE_DESTROY)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  close $stream
}
puts "ECO route: $::env(ECO_ROUTE_MODE) nets, $destroyed wires removed before routing"

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(ECO_ROUTE_REPORT) -droute_end_iter 64 -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error "ECO route: detailed route failed: $message"
  }
  set stream [open $::env(ECO_ROUTE_DESTROY) a]
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "ECO route: no instance for $pin in DRT-1231"
    }
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    puts $stream [$net getName]
    puts "ECO route: DRT-1231 at $pin, net [$net getName] loses its wire in the next session"
  }
  close $stream
  exit 3
}
write_db $::env(ECO_ROUTE_OUT)
