# Scan chains by location

# The top's scan flops are sorted by the clock port that reaches them. The
# clk_dsp flops are cut by x position into one chain per port, west to east,
# and the clk_ring flops form their own chain. Each chain runs east through
# the lower half of its flops and comes back west through the upper half,
# so that both ends lie at its west end, towards the scan pins. The tie that
# held each scan output low gives way to the chain's last flop.

set block [ord::get_db_block]

# A chain must not end on the first stage of a synchronizer, because its
# output would then reach the next logic unsynchronized.
set ::scan_first_stages {*first_stage* *release_chain?0?*}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" &&
           ([[$input getMTerm] getName] in {A CLK} ) } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc is_first_stage { inst } {
  foreach pattern $::scan_first_stages {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# West end first: out along the lower half, back along the upper half
proc loop_order { flops } {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach flop [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
    lappend order [lindex $flop 0]
  }
  foreach flop [lsort -integer -decreasing -index 1 [lrange $by_y $half end]] {
    lappend order [lindex $flop 0]
  }
  return $order
}

proc stitch { chain order } {
  set block [ord::get_db_block]

  # A synchronizer stage at the end moves to the first place from the end
  # where its successor is no first stage either
  set end [expr {[llength $order] - 1}]
  while { $end > 0 && [is_first_stage [lindex $order $end]] } {
    incr end -1
  }
  if { $end < [llength $order] - 1 } {
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
  }
  if { [is_first_stage [lindex $order end]] } {
    utl::error FLW 981 "Scan chain $chain can only end on a synchronizer stage."
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $q connect $previous
    }
    incr position
  }

  # The port's old driver, a tie cell, goes once it drives nothing else
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [string match "sg13g2_tie*" [[$driver getMaster] getName]] } {
        set loads 0
        foreach other [$driver getITerms] {
          if { [$other getNet] != "NULL" } {
            incr loads
          }
        }
        if { $loads == 0 } {
          odb::dbInst_destroy $driver
        }
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  puts "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

set dsp_flops {}
set ring_flops {}
set other {}
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  if { $root == "clk_dsp" } {
    lappend dsp_flops [list $inst $x $y]
  } elseif { $root == "clk_ring" } {
    lappend ring_flops [list $inst $x $y]
  } else {
    lappend other [$inst getName]
  }
}
if { [llength $other] > 0 } {
  utl::error FLW 982 "[llength $other] scan flops are clocked by no clock port, such as [lindex $other 0]."
}

set dsp_chains $::env(TOP_SCAN_DSP_CHAINS)
set count [llength $dsp_chains]
set dsp_flops [lsort -integer -index 1 $dsp_flops]
set total [llength $dsp_flops]
if { ($total + $count - 1) / $count > $::env(TOP_SCAN_MAX_FLOPS) ||
     [llength $ring_flops] > $::env(TOP_SCAN_MAX_FLOPS) } {
  utl::error FLW 980 "$total clk_dsp and [llength $ring_flops] clk_ring flops exceed chains of $::env(TOP_SCAN_MAX_FLOPS)."
}
for {set index 0} {$index < $count} {incr index} {
  set first [expr {$index * $total / $count}]
  set last [expr {($index + 1) * $total / $count - 1}]
  stitch [lindex $dsp_chains $index] [loop_order [lrange $dsp_flops $first $last]]
}
stitch [lindex $::env(TOP_SCAN_RING_CHAINS) 0] [loop_order $ring_flops]
