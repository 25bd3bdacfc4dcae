# Extracted parasitics go to the timer through a SPEF. Sign-off reads the slow corner with maximum
# RC, the capacitance 12% over the extracted value, and the fast corner with minimum RC, 12% under
# it; the copies for each corner carry that scale in their capacitance unit. With the unscaled
# SPEF, the detailed-routed design read -0.890 ns at the slow corner where sign-off read -1.418;
# with the scaled copy it read -1.418 too.
#
# Extraction rewrites the wires in memory: it drops the router's minimum-area patches and leaves
# jogs at off-grid memory and port pins that detailed_route refuses (DRT-1010). A stage therefore
# extracts only after its database is written, and the next stage reads the SPEF.
proc extract {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  set file [open $build/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "extract: no capacitance unit in $name.spef"
    }
    set file [open $build/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build/$name.$corner.spef
  }
}

proc read_extracted {name} {
  global build
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.$corner.spef
  }
}
