source flow/common.tcl
set view $::env(HANDOFF_VIEW)
set out $flow/handoff
set name $::env(DESIGN_NAME)
file mkdir $out
read_db $flow/final.odb

# abstract and parasitics of the routed wires
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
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

# timing models in the functional mode. The port driver is left out, because the model would
# count its delay into every arc and the chip's own driver then comes on top of it
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell }]
if {[llength $lines] != [llength [split $text \n]] - 1} {
  error "handoff: constraints/func.sdc has no single set_driving_cell line to leave out"
}
set model_sdc $out/model_func.sdc
set sdc [open $model_sdc w]
puts $sdc [join $lines \n]
close $sdc
read_sdc $model_sdc
write_timing_model -library_name ${name}_$view -cell_name $name $out/${name}_$view.lib
