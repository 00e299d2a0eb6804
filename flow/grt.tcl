source flow/common.tcl
read_stage_corners 8_cts
set ::clock_tree_built 1
read_flow_sdc
repair_dont_use

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# synthesis gives all constants one tie cell each, and repair leaves constant nets alone, so the
# tie nets crossed the core with an 11 ns slew in flow-8's sign-off; every load gets a tie nearby
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

# global route, then repair on its parasitics and route the changed nets again
set reports $flow/reports
# with GRT_ALLOW_CONGESTION the stage goes on to detailed routing with the overflow left,
# so that a first pass shows what the router makes of it
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) {*}$congestion \
  -congestion_report_file $reports/9_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 9_grt_before_repair

# repair on the routed parasitics reroutes each changed net at once, and on 300,000 cells its
# electrical pass had not finished a report after an hour (flow-2), so GRT_REPAIR can skip it
if {$::env(GRT_REPAIR)} {
  global_route -start_incremental
  repair_design
  if {$::env(GRT_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
      -max_iterations $::env(GRT_SETUP_ITERATIONS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) \
    -max_iterations $::env(GRT_HOLD_ITERATIONS)
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/9_grt_congestion_final.rpt
}

estimate_parasitics -global_routing
report_stage 9_grt
write_guides $flow/9_grt.guide
write_stage 9_grt
