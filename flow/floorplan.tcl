package require json
package require json::write
source flow/common.tcl

# netlist
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_views
read_verilog $flow/1_synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]

# synchronizer stages stay plain flops, outside the chains
set reset_ports [dict get $design reset port]
foreach reset [dict get $design more_resets] {
  lappend reset_ports [dict get $reset port]
}
set synchronizers {}
foreach port $reset_ports {
  foreach first [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$first getMTerm] getName] ne "D"} continue
    set stage [$first getInst]
    lappend synchronizers [$stage getName]
    foreach second [[[$stage findITerm QN] getNet] getITerms] {
      if {[[$second getMTerm] getName] eq "D"} {
        lappend synchronizers [[$second getInst] getName]
      }
    }
  }
}
if {[llength $synchronizers] != 2 * [llength $reset_ports]} {
  error "found synchronizer stages $synchronizers for $reset_ports"
}

# clock gates with a constant enable
# synthesis can reduce an enable to a constant after it placed the gate, and a gate whose
# enable is held at 1 passes no edge in the timer, so its registers take the clock directly
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "clock gates: $bypassed with the enable tied high taken out"

# scan twins
# the twins have QN only, so a flop with Q gets an inverter behind its twin
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> edge inverted drive vt]} continue
  if {$name in $synchronizers} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$pin eq "Q"} {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan twins, [llength $synchronizers] synchronizer stages kept"

# synthesis ties the test enable of its clock gates low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates given scan_en"

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the outline stays at the one sized at the RTL freeze, so that a later netlist keeps the
# power grid and pin places; the utilization below must stay within a point of the plan's
set margin $::env(CORE_MARGIN)
set side [expr {sqrt($::env(KEEPOUT_SHARE))}]
set site [[lindex [$db getLibs] 0] findSite $::env(SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $::env(DIE_SIZE) width height
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $::env(SITE)
source $::env(MAKE_TRACKS_TCL)

# keep-out for the process monitor, at the north-east corner with the die's aspect
set keepout_x [expr {$width - round($side * $width / $site_width) * $site_width}]
set keepout_y [expr {$height - round($side * $height / $row_height) * $row_height}]
set keepout [list [dbu $keepout_x] [dbu $keepout_y] [dbu $width] [dbu $height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# rows end at the keep-out, so that no tap or cell is put there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $keepout 1]} continue
  set origin [$row getOrigin]
  set sites [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# record of the sizing
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set keepout_core [expr {($width - $margin - $keepout_x) * ($height - $margin - $keepout_y)}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_core)}]
set numbers [list \
  die [json::write array 0 0 $width $height] \
  core [json::write array $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  keepout [json::write array $keepout_x $keepout_y $width $height] \
  cell_area $cell_area \
  macro_area $macro_area \
  utilization $utilization \
  scan_flops $swapped]
set handle [open $flow/reports/floorplan.json w]
puts $handle [json::write object {*}$numbers]
close $handle
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%% of the core less the keep-out" \
  $width $height $cell_area $macro_area [expr {100 * $utilization}]]

write_stage 2_floorplan
