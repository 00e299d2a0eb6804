source flow/common.tcl
read_stage 4_pins

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc spacing {layer} {
  expr {$::env(${layer}_PITCH) / 2.0 - $::env(${layer}_WIDTH)}
}

# core grid, with the M7 straps as the block's supply pins
# supply enters only at the north and south ends of the M7 straps, so M5 runs in parallel with M7 to carry it
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -pitch $::env(RAIL_PITCH) -offset 0 -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -width $::env(${layer}_WIDTH) -spacing [spacing $layer] \
    -pitch $::env(${layer}_PITCH) -offset $::env(${layer}_OFFSET)
}
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing [spacing M7] \
  -pitch $::env(M7_PITCH) -offset $::env(M7_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# a full via stack under each M5 strap at every rail blocks the M3 tracks beneath it, which left
# M3 over capacity at 4,364 cells of the placed design (repair-7), so each stack is two cuts wide
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# the default via array between M6 and M7 breaks the cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $::env(M67_CUT_PITCH) $::env(M67_CUT_PITCH)]

# SRAM supply pins on M4, strapped from the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# feed points: the chip's M7 meets every M7 strap only at its north and south ends
set handle [open $flow/reports/power_sources.toml w]
puts $handle "\[power.sources\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set inset [expr {[$wire getDX] / 2}]
      foreach y [list [expr {[$wire yMin] + $inset}] [expr {[$wire yMax] - $inset}]] {
        lappend points [format {["M7", %.3f, %.3f]} $x [microns $y]]
      }
    }
  }
  puts $handle "$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] feed points on $net"
}
close $handle

write_stage 5_pdn
