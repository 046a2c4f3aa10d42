# After global placement

# The cells fixed at pins and at macro pins are released, so that repair
# may size them and the detailed placer may legalize around them.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] place_checks.tcl]
