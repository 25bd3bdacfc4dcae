# Wire resistance and capacitance for the estimates, corner by corner, as sign-off reads
# extracted wires: the platform's per-layer values, with the capacitance 12% over them at the slow
# corner (maximum RC) and 12% under them at the fast one (minimum RC), the same scale that
# flow/extract.tcl writes into each corner's copy of the extracted parasitics. With the platform's
# values alone, every estimate ran 12% under the capacitance that sign-off reads at the slow corner.
proc wire_rc_by_corner {platform} {
  set calls {}
  foreach command {set_layer_rc set_wire_rc} {
    rename $command wire_rc_base_$command
    proc $command {args} [format {upvar 1 calls calls; lappend calls [list %s {*}$args]} wire_rc_base_$command]
  }
  set error [catch {source $platform/setRC.tcl} message]
  foreach command {set_layer_rc set_wire_rc} {
    rename $command {}
    rename wire_rc_base_$command $command
  }
  if {$error} {
    error "wire_rc: $message"
  }
  if {![llength $calls]} {
    error "wire_rc: no layer values in $platform/setRC.tcl"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach call $calls {
      set args [lrange $call 1 end]
      set index [lsearch -exact $args -capacitance]
      if {$index >= 0} {
        lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $scale}]
      }
      set_[string range [lindex $call 0] [string length wire_rc_base_set_] end] {*}$args -corner $corner
    }
  }
}
wire_rc_by_corner $platform
