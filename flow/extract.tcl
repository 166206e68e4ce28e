# Parasitics of the routed layout for the timer, at each corner named, or at the session's one corner

proc extract_layout {spef {corner_names {}}} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $corner_names] == 0} {
    read_spef $spef
  }
  foreach corner $corner_names {
    read_spef -corner $corner $spef
  }
}
