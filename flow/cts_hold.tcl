source flow/common.tcl
read_stage_corners 8_cts_tree
set ::clock_tree_built 1
read_flow_sdc
repair_dont_use
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# restitching moves the chain ends, whose port nets then have no repair, and the tree
# stage adds long nets of its own; the electrical pass took 43 s and lifted setup WNS
# from -272 to -182 ps on flow-3's tree
repair_design

# setup at both corners, then hold at both with a margin; each is capped in iterations,
# because with two corners and propagated clocks a full pass takes hours at this size
if {$::env(CTS_SETUP_ITERATIONS) > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
    -max_iterations $::env(CTS_SETUP_ITERATIONS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) \
  -max_iterations $::env(CTS_HOLD_ITERATIONS)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts
write_stage 8_cts
