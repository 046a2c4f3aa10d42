# Balance of the two levels, then timing repair on the built tree

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement
clock_report::print "after the tree"

# Clock fanout
# The root trees' run leaves some buffers of the gated trees with all of
# their gate's registers, up to 39, against the library's fanout limit of 8.
# Such a buffer gets copies of itself on the same input, each taking a
# group of its loads sorted by x, and placed at the middle of its group.
set split 0
foreach inst [$block getInsts] {
  set driver [$inst findITerm X]
  if { ![string match "clkbuf*" [$inst getName]] || $driver == "NULL" || [$driver getNet] == "NULL" } {
    continue
  }
  set output [$driver getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set limit $::env(CTS_CLUSTER_SIZE)
  if { [llength $loads] <= $limit } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set loads [lsort -integer -index 0 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$group"]
    set net [odb::dbNet_create $block "[$output getName]_copy$group"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr split
  }
  set fanout 0
  foreach iterm [$input getITerms] {
    if { [$iterm isInputSignal] } {
      incr fanout
    }
  }
  if { $fanout > $limit } {
    utl::error FLW 933 "[$input getName] drives $fanout clock pins after its buffer was split."
  }
}
if { $split > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock fanout: $split buffer copies added"
clock_report::print "after the fanout repair"

# Level balance
# The top's registers and the partitions' registers are brought to the same
# middle of their spans at the slow corner by buffers between the hub and
# the root of the top's tree, or in front of the last buffer of each feed
# when the partitions are the earlier ones. One buffer is added at a time
# until the middles lie less than half a buffer apart.
proc level_gap {} {
  lassign [clock_report::spread slow] top_min top_max top_mean count part_min part_max
  return [expr {($part_min + $part_max - $top_min - $top_max) / 2.0}]
}

proc delay_stage { name load_iterm } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
  set input [$load_iterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[[$load_iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $load_iterm disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $load_iterm connect $net
  return $inst
}

proc remove_stage { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

set feeds {}
foreach inst [$block getInsts] {
  if { [regexp {^clk_feed_(u_\w+?)_(\d+)$} [$inst getName] -> partition stage] } {
    if { ![dict exists $feeds $partition] || $stage > [lindex [dict get $feeds $partition] 0] } {
      dict set feeds $partition [list $stage $inst]
    }
  }
}
set gap [level_gap]
set added {}
for {set round 1} {$round <= $::env(TOP_CLOCK_BALANCE_STAGES)} {incr round} {
  set stage {}
  if { $gap > 0 } {
    lappend stage [delay_stage clk_top_delay_$round [[$block findInst clk_top_root] findITerm A]]
  } else {
    dict for {partition last} $feeds {
      lappend stage [delay_stage clk_feed_${partition}_delay_$round [[lindex $last 1] findITerm A]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set new_gap [level_gap]
  puts [format "Level balance, round %d: gap %.3f ns, was %.3f ns" $round $new_gap $gap]
  if { abs($new_gap) > abs($gap) } {
    foreach inst $stage {
      remove_stage $inst
    }
    estimate_parasitics -placement
    puts "Level balance: round $round taken back"
    break
  }
  lappend added {*}$stage
  if { $new_gap * $gap <= 0 } {
    set gap $new_gap
    break
  }
  set gap $new_gap
}

# Trunk, feeds and balance buffers are kept from repair, and so are their
# nets but the root net of the top's tree.
foreach inst $added {
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|hub|feed|top_root|top_delay)} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    if { [$inst getName] != "clk_top_root" } {
      set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
  }
}
puts [format "Level balance: %d buffers added, gap %.3f ns at the slow corner" [llength $added] $gap]

# The port delays count from the mean clock arrival at the port registers,
# which the SDC can measure only once the tree stands, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "clock tree, before repair"

# Output port buffers
# The flow's port buffering passes over the pair's scan outputs, whose
# drivers are the don't-touch clamps, so each output port that a cell other
# than a buffer drives gets a buffer at its pin. The port keeps its net,
# and the driver moves to a new one.
set port_buffers 0
set clamp_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] } {
      lassign [$bterm getFirstPinLocation] found x y
      set port_name [regsub -all {[][]} [$bterm getName] _]
      set driver [$iterm getInst]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] port_buffer_$port_name]
      set driven [odb::dbNet_create $block port_driver_$port_name]
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $iterm disconnect
      $iterm connect $driven
      $driver setDoNotTouch $kept
      [$buffer findITerm A] connect $driven
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr port_buffers

      # A clamp is a small NOR gate in the strip, some 300 to 750 um from
      # its port, and its slew on that wire reached 1.9 ns with no limit
      # broken. It gets a buffer of its own beside it, which drives the wire.
      if { $kept } {
        set strong [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLAMP_BUFFER)] clamp_buffer_$port_name]
        set clamped [odb::dbNet_create $block clamp_driver_$port_name]
        $driver setDoNotTouch 0
        $iterm disconnect
        $iterm connect $clamped
        $driver setDoNotTouch $kept
        [$strong findITerm A] connect $clamped
        [$strong findITerm X] connect $driven
        lassign [$driver getLocation] clamp_x clamp_y
        $strong setLocation $clamp_x $clamp_y
        $strong setPlacementStatus PLACED
        $strong setDoNotTouch 1
        incr clamp_buffers
      }
      break
    }
  }
}
detailed_placement
puts "Output port buffers: $port_buffers added, $clamp_buffers of them with a buffer beside their clamp"

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "clock tree, after repair"
