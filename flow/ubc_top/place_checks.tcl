# Placement checks

# Every finding stops the flow.

set block [ord::get_db_block]
set findings {}

# Constraints that match nothing
# The flow's own SDC is rewritten by the timer and no longer holds a
# pattern that found nothing, so the committed one is read again.
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {not found|matches nothing|no objects|does nothing} $line] } {
    lappend findings "SDC: [string trim $line]"
  }
}

# Endpoints and inputs without a bound
# Those that only a set_max_delay bounds (the reset ports and what they
# reach) are let through.
proc has_bound { args } {
  foreach path [find_timing_paths {*}$args -path_delay max -unconstrained -group_path_count 1] {
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      return 0
    }
  }
  return 1
}
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set kind ""
foreach line [split $messages "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> message] } {
    set kind ""
    if { [regexp {unconstrained endpoint} $message] } {
      set kind to
    } elseif { [regexp {missing set_input_delay} $message] } {
      set kind from
    } else {
      lappend findings "timing: $message"
    }
    continue
  }
  set name [string trim $line]
  if { $name == "" || $kind == "" } {
    continue
  }
  set object [get_pins -quiet $name]
  if { [llength $object] == 0 } {
    set object [get_ports -quiet $name]
  }
  if { ![has_bound -$kind $object] } {
    lappend findings "timing: $name has no bound"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$master getName] == $::env(TOP_PARTITION_CELL) } {
    set wanted R0
  } else {
    set wanted MX
  }
  if { [$inst getOrient] != $wanted } {
    lappend findings "macro $name is [$inst getOrient], not $wanted"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend findings "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend findings "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { [incr open_pins] <= 5 } {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net_name {VDD_AON VDD_SW VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend findings "grid of $net_name: $message"
  }
}

if { [llength $findings] > 0 } {
  foreach finding $findings {
    puts "Placement check: $finding"
  }
  utl::error FLW 990 "[llength $findings] placement checks failed."
}
puts "Placement checks passed."
