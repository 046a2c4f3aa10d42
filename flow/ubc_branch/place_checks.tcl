# Placement checks

# Any finding below stops the flow, so that CI fails on the placed design.

set block [ord::get_db_block]
set findings {}

# Constraints that match nothing
# The committed SDC is read again here because the flow's own copy is
# rewritten from the timer and no longer holds a pattern that found nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing|matches nothing|no objects} $line] } {
    lappend findings "SDC: [string trim $line]"
  }
}

# Unconstrained endpoints and unclocked registers
# The timer also lists endpoints and ports that only a set_max_delay bounds,
# or that an exception takes out on purpose (the scan ports in functional
# mode). Those are let through, and what remains has a path with no bound.
proc unbounded { args } {
  foreach path [find_timing_paths {*}$args -path_delay max -unconstrained -group_path_count 1] {
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      return 1
    }
  }
  return 0
}

proc timing_object { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] > 0 } {
    return $pins
  }
  return [get_ports -quiet $name]
}

utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set kind ""
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: (.*?)\.?$} $line -> message] } {
    set kind ""
    if { ![regexp {^There (?:are|is) \d+ (.*(?:unconstrained endpoint|missing set_input_delay|missing set_output_delay).*)$} \
           $message -> kind] } {
      lappend findings "timing: $message"
    }
    continue
  }
  set name [string trim $line]
  if { $name == "" || $kind == "" } {
    continue
  }
  set object [timing_object $name]
  if { [string match "*unconstrained endpoint*" $kind] } {
    set open [unbounded -to $object]
  } elseif { [string match "*missing set_input_delay*" $kind] } {
    set open [unbounded -from $object]
  } else {
    set open [unbounded -to $object]
  }
  if { $open } {
    lappend findings "timing: $name, one of the $kind"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set master_name [[$inst getMaster] getName]
  set orients {}
  foreach rule $::env(CHECK_MACRO_ORIENTS) {
    lassign [split $rule :] pattern allowed
    if { $orients == {} && [string match $pattern $master_name] } {
      set orients [split $allowed ,]
    }
  }
  if { [$inst getOrient] ni $orients } {
    lappend findings "macro $name is [$inst getOrient], so its pins do not face its band"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend findings "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend findings "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 5 } {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
# The cells are not on their rows yet, so the grid and the macros are checked
# here and the cells again after detailed placement.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend findings "grid of [$net getName]: $message"
    }
  }
}

if { [llength $findings] > 0 } {
  foreach finding $findings {
    puts "Placement check: $finding"
  }
  utl::error FLW 930 "[llength $findings] placement checks failed."
}
puts "Placement checks passed."
