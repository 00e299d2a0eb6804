# Clock-pin slew at TT on a database before routing, for judging tree-stage trials: every
# register and clock-gate CLK pin's worst transition with placement parasitics (clock wires on
# CLOCK_WIRE_LAYER, signal wires on SIGNAL_WIRE_LAYER), the pins over LIMIT_PS written to OUT
# with their driver's cell, and a count by driver cell. A measure, not a sign-off check: the
# routed figure is sign-off's (flow-19 read 98.9 ps routed where this reads 82.3 on the tree stage).
#   ODB=... OUT=... LIMIT_PS=60 openroad -exit scripts/clock_pin_slew.tcl (from make's environment)
foreach name {ODB OUT LIMIT_PS PLATFORM_DIR MACRO_LIBS SET_RC_TCL CLOCK_WIRE_LAYER SIGNAL_WIRE_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_pin_slew: $name is not set"
  }
}
read_db $::env(ODB)
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 \
      SIMPLE_${vt}_TT_nldm_211120 SEQ_${vt}_TT_nldm_220123] {
    read_liberty $::env(PLATFORM_DIR)/lib/asap7sc7p5t_$group.lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_sdc constraints/func.sdc
source $::env(SET_RC_TCL)
set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set pins [get_pins */CLK]
if {[llength $pins] == 0} {
  error "clock_pin_slew: the database has no CLK pin"
}
set over 0
set worst 0.0
set drivers [dict create]
set out [open $::env(OUT) w]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_pin_slew: no slew at [get_full_name $pin]"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $::env(LIMIT_PS)} {
    incr over
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock_pin_slew: [get_full_name $pin] has [llength $driver] drivers"
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    dict incr drivers $cell
    puts $out "[get_full_name $pin] [format %.1f $slew] $cell"
  }
}
close $out
puts "clock_pin_slew: [llength $pins] CLK pins, [format %.1f $worst] ps the worst, $over over $::env(LIMIT_PS) ps"
dict for {cell count} $drivers {
  puts "clock_pin_slew:   $count driven by $cell"
}
