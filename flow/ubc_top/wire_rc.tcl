# Wire estimates at each corner

# Sign-off extracts with the platform's rules and times the slow corner with
# about 1.12 times their capacitance and the fast corner with 0.88 times, so
# the platform's nominal estimates are read again with the capacitance
# scaled per corner, as in the partition's flow.
namespace eval corner_wires {
  variable corner
  variable scale

  proc scaled { arguments } {
    variable scale
    set index [lsearch -exact $arguments -capacitance]
    if { $index >= 0 } {
      lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
    }
    return $arguments
  }
  proc set_layer_rc { args } {
    variable corner
    ::set_layer_rc {*}[scaled $args] -corner $corner
  }
  proc set_wire_rc { args } {
    variable corner
    ::set_wire_rc {*}[scaled $args] -corner $corner
  }
}

foreach {corner_wires::corner corner_wires::scale} $::env(TOP_CORNER_CAPACITANCE) {
  namespace eval corner_wires { source $::env(PLATFORM_DIR)/setRC.tcl }
  puts "Wire capacitance at $corner_wires::corner: $corner_wires::scale times the platform's"
}
