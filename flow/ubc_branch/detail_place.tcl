# Grid check with the cells on their rows

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName]
  }
}

# DEF of the placed partition, for the floorplan check and the pictures
write_def $::env(RESULTS_DIR)/3_place.def
