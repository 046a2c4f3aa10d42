# Constraints of one mode at one corner, with the port budgets as numbers

# Inputs from the environment: HANDOFF_LIBS (that corner's Liberty only),
# HANDOFF_DB, HANDOFF_SPEF, HANDOFF_SDC (read from the project root) and
# HANDOFF_OUT (the written SDC).
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 4 $out.raw

# A budget that counts from a reference pin takes in that pin's clock
# arrival, so the file no longer names a pin inside the layout. The timer
# takes the late arrival for -max and the early one for -min, on inputs and
# outputs alike. An output captured later leaves the outside less time, so
# there the arrival is subtracted.
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text match early late] } {
    error "no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

set raw [open $out.raw]
set sdc [open $out w]
set resolved 0
foreach line [split [read $raw] "\n"] {
  if { ![string match "*-reference_pin*" $line] } {
    puts $sdc $line
    continue
  }
  if { ![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{(\S+)\}\] (.*)$} \
          $line match direction delay clock options pin ports] } {
    error "unexpected form: $line"
  }
  if { [lsearch -exact $options -clock_fall] >= 0 } {
    error "budget against a falling clock edge: $line"
  }
  lassign [clock_arrival $pin $clock] early late
  set setup [expr { [lsearch -exact $options -max] >= 0 }]
  if { $setup == ([lsearch -exact $options -min] >= 0) } {
    error "budget without exactly one of -max and -min: $line"
  }
  set arrival [expr { $setup ? $late : $early }]
  if { $direction == "input" } {
    set delay [format %.4f [expr { $delay + $arrival }]]
  } else {
    set delay [format %.4f [expr { $delay - $arrival }]]
  }
  puts $sdc "set_${direction}_delay $delay -clock \[get_clocks \{$clock\}\]$options $ports"
  incr resolved
}
close $raw
close $sdc
file delete $out.raw
if { [regexp -line -- {-reference_pin|^\s*source\s} [exec cat $out]] } {
  error "$out still depends on the layout or on another file"
}
puts "resolved $resolved port budgets into $out"
