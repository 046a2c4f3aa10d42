# Port registers at their pins

# Each register that a port feeds or is fed by with no logic between them
# is fixed next to the pin for the global placer, so that the port budget
# is spent on the pin's own wire. A pin with no rows near it (the outputs
# over the closed output channel) gets its register in the nearest free
# row. Scan ports are left out, because the chains' ends are functional
# flops that belong with their logic.

source [file join [file dirname [info script]] anchor.tcl]
anchor::init
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fixed 0
set distance 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [string match "scan_*" [$bterm getName]] } {
    continue
  }
  set flops {}
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "D" } {
        lappend flops [$iterm getInst]
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q Q_N} } {
        lappend flops [$iterm getInst]
      }
    }
  }
  lassign [$bterm getFirstPinLocation] found x y
  foreach flop $flops {
    if { [$flop getPlacementStatus] == "FIRM" } {
      continue
    }
    set distance [expr {max($distance, [anchor::place $flop $x $y])}]
    incr fixed
  }
}
puts [format "Port registers: %d fixed, at most %.1f um from their pins" \
  $fixed [expr {double($distance) / $dbu}]]
