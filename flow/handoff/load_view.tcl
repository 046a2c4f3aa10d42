# Load one hand-off view, LEF or Liberty, and name the cell it holds

# Inputs from the environment: HANDOFF_VIEW, HANDOFF_CELL, HANDOFF_LEFS (the
# technology and cell LEFs that a LEF view is read on) and HANDOFF_OUT.
set view $::env(HANDOFF_VIEW)
set cell $::env(HANDOFF_CELL)

if { [file extension $view] == ".lef" } {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_lef $view
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    error "$view holds no macro $cell"
  }
  set pins [llength [$master getMTerms]]
  set size "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
} else {
  read_liberty $view
  set lib_cell [get_lib_cells -quiet */$cell]
  if { [llength $lib_cell] != 1 } {
    error "$view holds no cell $cell"
  }
  set pins [llength [get_lib_pins -of_objects $lib_cell]]
  set size "library [get_name [get_property $lib_cell library]]"
}
if { $pins == 0 } {
  error "$cell in $view has no pins"
}

set result [open $::env(HANDOFF_OUT) w]
puts $result "loaded $view: $cell, $pins pins, $size"
close $result
