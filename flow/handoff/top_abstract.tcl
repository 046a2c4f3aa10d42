# Abstract of ubc_top for the chip, one corner per session

# Inputs from the environment: HANDOFF_CORNER, HANDOFF_LIBS (that corner's
# Liberty only, the partition's view among them), HANDOFF_DB, HANDOFF_SPEF,
# HANDOFF_SDC (the corner's written SDC of the main mode), HANDOFF_WORK
# (folder), HANDOFF_OUT (the Liberty view) and, in one session only,
# HANDOFF_LEF.
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The driving cells name one corner's library, and the timing model would
# count them into every arc, so the view is written from the SDC without them.
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_out [open $work/ubc_top_$corner.abstract.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $work/ubc_top_$corner.abstract.sdc
set_propagated_clock [all_clocks]

# The chip's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ubc_top_$corner $::env(HANDOFF_OUT)
if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
