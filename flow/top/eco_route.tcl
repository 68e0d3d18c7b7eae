# Detailed route of the top ECO

# The router can stop on a pin of a net that the ECO did not touch, finding
# no access point for it (DRT-1231 at u_reference.g_entry[30].stored[23]/SE
# in top run T21, whose net and neighbours were unchanged). Each attempt
# starts from the ECO's unrouted database; the wires of every net on the
# cells of the pins that earlier attempts named are dropped as well, so the
# router takes those pins up afresh. An attempt that stops on DRT-1231 adds
# the pins that it names to TOP_ECO_ACCESS and writes TOP_ECO_RETRY, and the
# stage runs again; an attempt that names no new pin fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_unrouted.odb 5_route.sdc
set block [ord::get_db_block]
set access_file $::env(TOP_ECO_ACCESS)
set retry_file $::env(TOP_ECO_RETRY)
file delete $retry_file

# Drop the wires of the named pins' cells
set named {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set named [split [string trim [read $channel]] "\n"]
  close $channel
}
set dropped 0
foreach pin $named {
  if {$pin eq ""} continue
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 773 "eco: no cell for the pin $pin that the router named"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
}
puts "eco: route attempt $::env(TOP_ECO_ATTEMPT), [llength $named] pins without access named before, $dropped of their cells' nets routed again"

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  set log_file $::env(TOP_ECO_LOG)
  if {![string match *DRT-1231* $message] || ![file exists $log_file]} {
    utl::error FLW 772 "eco: detailed route failed: $message"
  }
  set channel [open $log_file]
  set text "[read $channel]\n$message"
  close $channel
  set new {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {[lsearch -exact $named $pin] < 0 && [lsearch -exact $new $pin] < 0} { lappend new $pin }
  }
  if {[llength $new] == 0} {
    utl::error FLW 774 "eco: detailed route failed on DRT-1231 with no new pin in $log_file"
  }
  set channel [open $access_file a]
  foreach pin $new {
    puts $channel $pin
    puts "eco: the router found no access to $pin, so its cell's nets are routed again in the next attempt"
  }
  close $channel
  set channel [open $retry_file w]
  puts $channel "[llength $new] new pins"
  close $channel
  exit 0
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
