source flow/common.tcl
# the route after the ECO repair, in a session without the repair's timing data: the router
# alone holds about 30 GB on this design
set_thread_count $::env(ROUTE_THREADS)
read_stage_corners 11_eco_repaired
set reports $flow/reports
set block [ord::get_db_block]

if {$::env(ECO_HOLD_ITERATIONS) == 0 && $::env(ECO_SETUP_ITERATIONS) == 0 && !$::env(ECO_REPAIR_DESIGN)} {
  puts "eco: no repair asked for; the routed database goes on as it is"
  write_stage 11_eco
  exit
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the router can stop on a pin without an access point on a net that the repair did not touch;
# that net loses its wires too and the route runs once more
proc eco_route {reports} {
  detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
if {[catch {eco_route $reports} message]} {
  puts "eco: the detailed route stopped: $message"
  set again 0
  foreach word [regexp -all -inline {[^\s{}()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  if {$again == 0} {
    error "eco: no net named in the router's message; nothing to route again"
  }
  puts "eco: $again more nets lose their wires, and the route runs again"
  eco_route $reports
}
check_antennas -report_file $reports/11_eco_antenna.rpt

source flow/fill.tcl
fill_and_connect

# the database is written before the extraction, which drops the router's patches; the stage's
# last report reads the repaired wires' own parasitics, as the repair session's first did
write_stage 11_eco
set ::clock_tree_built 1
read_flow_sdc
source flow/extract.tcl
write_routed_spef 11_eco
read_routed_spef 11_eco
report_stage 11_eco
report_check_types -max_slew -max_capacitance -violators > $reports/11_eco_electrical.txt
