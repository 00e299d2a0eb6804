# the routed wires' parasitics, extracted with the kit's rules and read for both corners, since
# the kit has one rule set; the SPEF file stays in the flow folder
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::flow/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow/$name.spef
  }
}
