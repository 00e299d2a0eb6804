source flow/common.tcl
read_stage 3_macros

set block [ord::get_db_block]
set channel $::env(MACRO_CHANNEL)

proc ports {patterns} {
  get_ports $patterns
}

proc boxes {master pattern} {
  set found {}
  foreach inst [instances_of $master] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $found
}

set middle [microns [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
set keepout_bottom [microns [[[lindex [$block getBlockages] 0] getBBox] yMin]]

# west streams between the two luma groups
set west_low 0
set west_high 1e9
set luma_right 0
foreach box [boxes fakeram_256x64 u_luma_fetch.*] {
  lassign $box left bottom right top
  if {$top < $middle} {
    set west_low [expr {max($west_low, $top + $channel / 2)}]
  } else {
    set west_high [expr {min($west_high, $bottom - $channel / 2)}]
  }
  set luma_right [expr {max($luma_right, $right)}]
}
set west [ports {luma_* orig_* desc_*}]
set_io_pin_constraint -pin_names $west -region left:$west_low-$west_high

# east streams below the keep-out, above the coefficient buffers
set east_low 0
foreach box [boxes fakeram_256x128 $::env(MACRO_COEF)] {
  set east_low [expr {max($east_low, [lindex $box 3] + $channel / 2)}]
}
set east [ports {coef_* rec_* dec_*}]
set_io_pin_constraint -pin_names $east -region right:$east_low-[expr {$keepout_bottom - $channel / 2}]

# registers, clocks, resets and scan on the south edge, between the luma banks and the south-east group
set group_left 1e9
foreach box [concat [boxes fakeram_256x128 *] [boxes fakeram_256x64 *]] {
  lassign $box left bottom
  if {$bottom < $middle && $left > $luma_right} {
    set group_left [expr {min($group_left, $left)}]
  }
}
set south [ports {s_axi_* clk clk_reg rst_n reg_rst_n scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$luma_right + $channel}]-[expr {$group_left - $channel}]

set placed [expr {[llength $west] + [llength $east] + [llength $south]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: [llength [$block getBTerms]] ports, $placed in a group"
}

place_pins -hor_layers $::env(PIN_LAYER_SIDE) -ver_layers $::env(PIN_LAYER_SOUTH)

write_stage 4_pins
