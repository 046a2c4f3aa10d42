# Wire estimates at each corner

# Sign-off extracts with the platform's nominal rules and times the slow
# corner with 1.12 times their capacitance and the fast corner with 0.88
# times. The platform's estimates are nominal for every corner, so they are
# read again here with the capacitance scaled per corner, and repair sees the
# wires that sign-off will time.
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

foreach {corner_wires::corner corner_wires::scale} $::env(BRANCH_CORNER_CAPACITANCE) {
  namespace eval corner_wires { source $::env(PLATFORM_DIR)/setRC.tcl }
  puts "Wire capacitance at $corner_wires::corner: $corner_wires::scale times the platform's"
}
