# Signal pin zone

# Every signal pin lies in one zone in the middle of the south edge. Within
# it each interface keeps its own stretch, west to east: samples, control and
# test, the clock, the leaf broadcast, and the returns to the combiner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set width $::env(BRANCH_PIN_ZONE)

# Stretches are given as fractions of the zone, from its west end
proc zone { from to } {
  upvar centre centre width width
  return [format "bottom:%.2f-%.2f" \
    [expr {$centre + ($from - 0.5) * $width}] [expr {$centre + ($to - 0.5) * $width}]]
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

set sample_pins [port_names smp_*]
set clock_pins [port_names clk_dsp]
set broadcast_pins [port_names bc_*]
set return_pins [port_names ret_*]
set control_pins {}
foreach name [port_names *] {
  if { $name ni [concat $sample_pins $clock_pins $broadcast_pins $return_pins] } {
    lappend control_pins $name
  }
}

set_io_pin_constraint -region [zone 0.000 0.233] -pin_names $sample_pins
set_io_pin_constraint -region [zone 0.233 0.483] -pin_names $control_pins
set_io_pin_constraint -region [zone 0.483 0.517] -pin_names $clock_pins
set_io_pin_constraint -region [zone 0.517 0.625] -pin_names $broadcast_pins
set_io_pin_constraint -region [zone 0.625 1.000] -pin_names $return_pins
