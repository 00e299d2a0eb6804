source flow/common.tcl
# the route after the ECO repair, in a session without the repair's timing data: the router
# alone holds about 30 GB on this design
set_thread_count $::env(ROUTE_THREADS)
set stage $::env(ECO_NAME)
read_stage_corners ${stage}_repaired
set reports $flow/reports
set block [ord::get_db_block]

if {!$::env(ECO_REPAIR) || $::env(ECO_HOLD_ITERATIONS) == 0 && $::env(ECO_SETUP_ITERATIONS) == 0 && !$::env(ECO_REPAIR_DESIGN)
    && !$::env(ECO_BUFFER_PORTS) && !$::env(ECO_BUFFER_INPUTS)} {
  puts "eco: no repair asked for; the routed database goes on as it is, with its extraction"
  write_stage $stage
  set ::clock_tree_built 1
  read_flow_sdc
  source flow/extract.tcl
  write_routed_spef $stage
  exit
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the router can stop on a pin without an access point on a net that the repair did not touch
# (flow-17: an unchanged register's D pin); that net loses its wires and is routed again on its
# guide, and the route runs once more. The pins are read from the router's own messages, since
# the error that it raises names only the message code
proc eco_route {reports} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/${::stage}_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0} {
    error "eco: the detailed route stopped: $message"
  }
  return [lmap {line pin} $pins {set pin}]
}
# ECO_REROUTE=1: every signal and clock net loses its wires before the route and is routed again
# on its guide (the repaired nets on the incremental global route's), so that no stored access
# point of the routed database is used
if {$::env(ECO_REROUTE)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed nets lose their wires and are routed again on their guides"
}
for {set attempt 1} {1} {incr attempt} {
  set pins [eco_route $reports]
  if {[llength $pins] == 0} break
  if {$attempt == 3} {
    error "eco: pins without an access point after three routes: $pins"
  }
  set again 0
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: the router names a pin of no instance: $pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  puts "eco: [llength $pins] pins without an access point; $again nets lose their wires, and the route runs again"
}
check_antennas -report_file $reports/${stage}_antenna.rpt

source flow/fill.tcl
fill_and_connect

# the database is written before the extraction, which drops the router's patches; the stage's
# last report reads the repaired wires' own parasitics, as the repair session's first did
write_stage $stage
set ::clock_tree_built 1
read_flow_sdc
source flow/extract.tcl
write_routed_spef $stage
read_routed_spef $stage
report_stage $stage
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
