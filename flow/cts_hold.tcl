source flow/common.tcl
read_stage_corners 8_cts_setup
set ::clock_tree_built 1
read_flow_sdc
repair_dont_use
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# hold at both corners with a margin, capped in iterations; one call stopped with 2,744
# endpoints left at -85 ps, which a second call mended (flow-11), so it runs in rounds
for {set round 0} {$round < $::env(CTS_HOLD_ROUNDS)} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) \
    -max_iterations $::env(CTS_HOLD_ITERATIONS)
  if {[worst_slack -min] >= $::env(HOLD_MARGIN_PS) - 0.5} break
}
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts
write_stage 8_cts
