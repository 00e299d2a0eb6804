source flow/common.tcl
set view $::env(HANDOFF_VIEW)
set out $flow/handoff
set name $::env(DESIGN_NAME)
file mkdir $out
read_db $flow/final.odb

set work $flow/reports/handoff
file mkdir $work

# abstract and parasitics of the routed wires. the bloated abstract closes every used layer over
# the whole outline, so the keep-out's box is written beside it for scripts/finish_views.py to cut out
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $work/${name}_bloated.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepout [open $work/keepout.txt w]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set x0 [microns [expr {[$box xMin] - [$die xMin]}]]
      set y0 [microns [expr {[$box yMin] - [$die yMin]}]]
      set x1 [microns [expr {[$box xMax] - [$die xMin]}]]
      set y1 [microns [expr {[$box yMax] - [$die yMin]}]]
      puts $keepout [format "%.4f %.4f %.4f %.4f" $x0 $y0 $x1 $y1]
    }
  }
  close $keepout
  read_views
  source flow/extract.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$name.spef
  exit
}

# one corner a session: with both corners loaded, a timing model of the fast corner
# takes the slow corner's clock arrivals, which hides hold misses at the chip's level
if {$view eq "fast"} {
  set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
} else {
  set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $out/$name.spef
set ::clock_tree_built 1

# constraints with every budget resolved to a number against this layout's clock arrivals
if {$view in {func shift}} {
  read_sdc constraints/$view.sdc
  write_sdc -digits 3 -no_timestamp $out/${name}_$view.sdc
  exit
}

# timing models in the functional mode. the port driver and the output load are left out, because the
# model would count them into every arc and the chip's own driver and load then come on top of them
set sdc [open constraints/func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load) }]
set loads [lsearch -all -inline -regexp $lines {^\s*set_load }]
if {[llength $kept] != [llength $lines] - 2 || [llength $loads] != 1} {
  error "handoff: constraints/func.sdc needs exactly one set_driving_cell and one set_load line to leave out"
}
set model_sdc $out/model_func.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc
read_sdc $model_sdc
write_timing_model -library_name ${name}_$view -cell_name $name $work/${name}_${view}_plain.lib

# the model has no derates, so every arc is taken again from the layout with the derates and the chip's
# load, and scripts/finish_views.py writes the derated model and its early twin from both
eval [lindex $loads 0]
source scripts/port_timing.tcl
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk clk_reg}} {
    lappend inputs [get_full_name $port]
  }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set arcs [open $work/timing_$view.txt w]
inputs derated $inputs $arcs
outputs derated $outputs $arcs
close $arcs
