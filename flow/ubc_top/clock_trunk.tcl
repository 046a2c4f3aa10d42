# Trunk and partition feeds of clk_dsp

# The trunk runs from the clk_dsp pin at the southwest corner up to the
# middle of the strip and east to the centre of the core, where the hub
# buffer stands. From the hub an H of buffers feeds the four partition clock
# pins: one branch each way to the middle of a partition pair, then one to
# each pin, so that every partition sees the same number of stages and the
# same wire. A third output of the hub drives the root of the tree that the
# tree builder makes for the top's own registers and SRAMs. Every buffer is
# placed by this script, legalized and fixed.

source [file join [file dirname [info script]] wire_rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set ::trunk_segment [expr {round($::env(TOP_CLOCK_SEGMENT) * $dbu)}]
set ::trunk_cells {}
set ::trunk_nets {}

proc trunk_buffer { name x y input } {
  set master $::trunk_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Buffers at most one segment apart, or the given number of them, along a
# straight run, the last at the end
proc trunk_stages { length } {
  return [expr {max(1, ($length + $::trunk_segment - 1) / $::trunk_segment)}]
}

proc trunk_run { prefix input x1 y1 x2 y2 {stages 0} } {
  if { $stages == 0 } {
    set stages [trunk_stages [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
  }
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x1 + ($x2 - $x1) * $stage / $stages}]
    set y [expr {$y1 + ($y2 - $y1) * $stage / $stages}]
    set net [trunk_buffer "${prefix}_$stage" $x $y $net]
  }
  return $net
}

# Sinks of the port net
set port_net [[$block findBTerm clk_dsp] getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == $::env(TOP_PARTITION_CELL) } {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
if { [llength $partition_pins] != 4 } {
  utl::error FLW 930 "clk_dsp reaches [llength $partition_pins] partition pins, not 4."
}

# Trunk
set core [$block getCoreArea]
set row_south [expr {[$core yMax]}]
foreach iterm $partition_pins {
  set row_south [expr {min($row_south, [[[$iterm getInst] getBBox] yMin])}]
}
set trunk_y [expr {([$core yMin] + $row_south) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
lassign [[$block findBTerm clk_dsp] getFirstPinLocation] found pin_x pin_y
set start_x [expr {[$core xMin] + 10 * $dbu}]
set net [trunk_buffer clk_trunk_0 $start_x $pin_y $port_net]
set net [trunk_run clk_trunk_rise $net $start_x $pin_y $start_x $trunk_y]
set net [trunk_run clk_trunk $net $start_x $trunk_y $centre $trunk_y]
set hub [trunk_buffer clk_hub $centre $trunk_y $net]

# Partition feeds
# The pins are sorted west to east and paired, and each pair's branch point
# lies midway between its two pins, so the pins of a pair are equally far
# from it and the pairs are mirror images about the hub.
set pins {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $y $iterm]
}
set pins [lsort -integer -index 0 $pins]
set feed_y [expr {$row_south - 12 * $dbu}]
set branch_length 0
set feed_length 0
foreach first {0 2} {
  lassign [lindex $pins $first] x_a
  lassign [lindex $pins [expr {$first + 1}]] x_b
  set middle [expr {($x_a + $x_b) / 2}]
  set branch_length [expr {max($branch_length, abs($middle - $centre))}]
  set feed_length [expr {max($feed_length, ($x_b - $x_a) / 2 + abs($feed_y - $trunk_y))}]
}
set branch_stages [trunk_stages $branch_length]
set feed_stages [trunk_stages $feed_length]
foreach side {west east} first {0 2} {
  lassign [lindex $pins $first] x_a y_a pin_a
  lassign [lindex $pins [expr {$first + 1}]] x_b y_b pin_b
  set middle [expr {($x_a + $x_b) / 2}]
  set branch [trunk_run clk_feed_$side $hub $centre $trunk_y $middle $trunk_y $branch_stages]
  foreach x [list $x_a $x_b] iterm [list $pin_a $pin_b] {
    set partition [[$iterm getInst] getName]
    set feed [trunk_run clk_feed_$partition $branch $middle $trunk_y $x $feed_y $feed_stages]
    $iterm connect $feed
  }
}

# Root of the top's own tree
set top_root [trunk_buffer clk_top_root [expr {$centre + 10 * $dbu}] $trunk_y $hub]
foreach iterm $top_sinks {
  $iterm connect $top_root
}

# Legalize, then hold every trunk cell in place. post_cts.tcl keeps them
# and their nets from repair once the levels are balanced.
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}

# The trunk and feeds get twice the width and spacing on the upper layers
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $::trunk_nets {
  if { $net != $top_root } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts [format "Clock trunk: %d buffers of %s, trunk at y = %.2f um, hub at x = %.2f um" \
  [llength $::trunk_cells] [$::trunk_master getName] [expr {double($trunk_y) / $dbu}] [expr {double($centre) / $dbu}]]

# Tree builder
# The nets behind the clock gates get their trees first, in a run of their
# own. The root trees of the top's registers and of clk_ring, which the
# flow's clock tree step builds next, then count the time behind each gate
# when they balance. Both runs leave the trunk and feeds as they are.
set tree_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(TOP_CLOCK_MAX_SKEW)]
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$tree_args -clk_nets $gated_nets
set ::env(CTS_ARGS) [concat $tree_args [list -clk_nets [list [$top_root getName] [[[$block findBTerm clk_ring] getNet] getName]]]]
puts "Clock tree: [llength $gated_nets] gated nets built, the root trees next"
