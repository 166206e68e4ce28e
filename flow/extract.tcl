# Parasitics of the routed layout for the timer

# Wire capacitance of each corner against the extraction's nominal, as sign-off reads it: 12% more at
# slow and 12% less at fast. Resistance stays nominal.
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Extracts once and gives each scene its corner's copy (a scene shift_slow takes slow's), or the session's
# one corner the copy of FLOW_CORNER
proc extract_layout {spef {scene_names {}}} {
  global platform capacitance_scale
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  set source [open $spef]
  set text [read $source]
  close $source
  set root [file rootname $spef]
  foreach {corner scale} $capacitance_scale {
    set copy [open ${root}_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
  }
  unset text

  if {[llength $scene_names] == 0} {
    read_spef ${root}_$::env(FLOW_CORNER).spef
  }
  foreach scene $scene_names {
    read_spef -corner $scene ${root}_[lindex [split $scene _] end].spef
  }
}
