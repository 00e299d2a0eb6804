source flow/common.tcl
read_stage 5_pdn
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# clock nets are estimated on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# global placement
# timing-driven placement ran for over half an hour on the full design, so
# this stage places by wire length and leaves timing to the repair stage
# the padded cells fill 59% of the free area, so the density penalty can run away just short
# of the usual 10% overflow (flow-9's netlist diverged at 10.3% and fell back to 16.7%)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

# legal placement
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# slow-corner timing with placement parasitics
estimate_parasitics -placement
set reports $flow/reports
check_setup -verbose > $reports/6_place_check_setup.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_place_hold.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area
# the reset ports are bounded by set_max_delay alone, which sign-off accepts
# and check_setup still lists; scan inputs stay open until the repair stage
# stitches the chains
set unchecked {}
foreach line [split [read [open $reports/6_place_check_setup.txt]] "\n"] {
  if {[regexp {^\s*(rst_n|reg_rst_n|u_core_reset\.u_stage1/D|u_reg_reset\.u_stage1/D)?\s*$} $line]} continue
  if {[regexp {^\s*\S+/SI$} $line]} continue
  if {[regexp {^Warning: There are [0-9]+ (input ports missing set_input_delay|unconstrained endpoints)} $line]} continue
  lappend unchecked $line
}
set unchecked [join $unchecked "\n"]
if {$unchecked ne ""} {
  puts $unchecked
  error "timing: check_setup is not clean"
}

write_def $flow/6_place.def
write_stage 6_place

# picture
stage_image 6_place
