# the routed wires' parasitics, extracted with the kit's rules into a SPEF file in the flow folder,
# and read for both corners, since the kit has one rule set. extract_parasitics drops the router's
# patches from the database in memory, so a session that extracts writes no database afterwards
# (flow-17: a repaired database written after an extraction came back with millions of markers)
define_process_corner -ext_model_index 0 X
proc write_routed_spef {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::flow/$name.spef
}
proc read_routed_spef {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow/$name.spef
  }
}
