# After global placement

# The read capture registers were fixed at their SRAM pins for the placer.
# They are released now so that repair may resize them and detailed
# placement may legalize around them.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] place_checks.tcl]
