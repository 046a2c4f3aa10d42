# Abstract of the partition for the top, one corner per session

# Inputs from the environment: ABSTRACT_CORNER (slow, typ or fast),
# ABSTRACT_LIBS (that corner's Liberty files), ABSTRACT_STAGE (3_place for the
# top's floorplan, 6_final for its timing; default 3_place), RESULTS_DIR and
# PLATFORM_DIR as in the flow. The views go next to the stage's database.
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set stage 3_place
if { [info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) != "" } {
  set stage $::env(ABSTRACT_STAGE)
}

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $results/$stage.odb

# The driving cells name the slow library, and the timing model would count
# them into every arc, so the view is written from the SDC without them.
set sdc_in [open $results/$stage.sdc]
set sdc_out [open $results/${stage}_abstract.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $results/${stage}_abstract.sdc

# Placement estimates before the tree; the tree and extracted wires after it
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match "3_*" $stage] } {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if { [file exists $results/$stage.spef] } {
    read_spef $results/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $results/ubc_branch_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $results/ubc_branch.lef
}
