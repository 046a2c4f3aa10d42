# Scan chains by location

# SCAN_CHAINS lists the chains of each clock as CLOCK:FIRST-LAST, so
# "clk_dsp:0-3" gives the clk_dsp flops to scan_in[0] to scan_in[3]. The
# flops of a clock are cut into chains of equal length across the direction
# of SCAN_PORT_SIDE, the edge where the scan ports are. Each chain runs away
# from that edge along one half of its strip and comes back along the other,
# in bands of 20 um, so that both of its ends lie near the ports. The tie
# that held each scan_out low is replaced by the chain's last flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_width [expr {round(20.0 * $dbu)}]

# Along the port side the chains are cut by x, and each one moves in y;
# along the west side the other way round.
if { $::env(SCAN_PORT_SIDE) == "south" } {
  set across 1
  set along 2
} else {
  set across 2
  set along 1
}

# A chain must not end on the first stage of a synchronizer, because its
# output would then reach the next chain's logic at the top unsynchronized.
# The names are those of ubc_sync and ubc_reset_sync, with the brackets of
# the database escaped.
set first_stages {first_stage|release_chain\W*0\W}

# Clock of a flop: the port found back through buffers, inverters and clock
# gates
proc clock_port { net } {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match "sg13g2_*lgcp*" $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $clock [list $inst $x $y]
  }
}

proc band_order { flops band_width across along outwards } {
  set keyed {}
  foreach flop $flops {
    set band [expr {[lindex $flop $along] / $band_width}]
    if { !$outwards } {
      set band [expr {-$band}]
    }
    set position [lindex $flop $across]
    set position [expr {($band % 2 == 0) ? $position : -$position}]
    lappend keyed [list $band $position [lindex $flop 0]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc is_first_stage { inst pattern } {
  return [regexp $pattern [$inst getName]]
}

proc output_net { inst name } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set stitched 0
foreach plan $::env(SCAN_CHAINS) {
  regexp {^(\w+):(\d+)-(\d+)$} $plan -> clock first_chain last_chain
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 922 "No scan flop is clocked from $clock."
  }
  set flops [lsort -integer -index $across [dict get $flops_by_clock $clock]]
  set chain_count [expr {$last_chain - $first_chain + 1}]
  set flop_count [llength $flops]
  incr stitched $flop_count
  if { ($flop_count + $chain_count - 1) / $chain_count > $::env(SCAN_MAX_FLOPS) } {
    utl::error FLW 920 "$flop_count flops on $clock do not fit $chain_count chains of\
      $::env(SCAN_MAX_FLOPS)."
  }

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set first [expr {$index * $flop_count / $chain_count}]
    set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [band_order [lrange $strip 0 [expr {$half - 1}]] $band_width $across $along 1] \
      [band_order [lrange $strip $half end] $band_width $across $along 0]]

    # Move a synchronizer stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    while { $end > 0 && [is_first_stage [lindex $order $end] $first_stages] } {
      incr end -1
    }
    if { $end < [llength $order] - 1 } {
      set tail [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $tail
    }
    if { [is_first_stage [lindex $order end] $first_stages] } {
      utl::error FLW 921 "Scan chain $chain can only end on a synchronizer stage."
    }

    # Shift path
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst "scan_chain${chain}_$position"]
      incr position
    }

    # The port's old driver, a tie cell or a buffer of one, goes away
    set old_net [$scan_out getNet]
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$driver getITerms] {
        if { [$other getNet] != "NULL" && [$other isOutputSignal] } {
          set in_use 1
        }
      }
      if { !$in_use } {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old_net
    $scan_out connect $previous
    puts "Scan chain $chain on $clock: [llength $order] flops, from\
      [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

# Every scan flop must be on a chain
set total 0
dict for {clock flops} $flops_by_clock {
  incr total [llength $flops]
}
if { $stitched != $total } {
  utl::error FLW 923 "[expr {$total - $stitched}] scan flops have a clock that no chain takes\
    ([dict keys $flops_by_clock])."
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if { [string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
    }
  }
}
