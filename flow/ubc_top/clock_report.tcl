# Clock arrivals over both levels

# A partition's registers are clocked at its pin's arrival plus the clock
# tree path of its Liberty view, read at the pin's worst slew over the corners. The view gives
# the latest register (max_clock_tree_path) and the earliest sink, which is
# a clock gate or an SRAM (min_clock_tree_path), so the latest register
# stands for all of them here. The flat check on the routed layout reads
# every register of both levels.

namespace eval clock_report {
  variable tables {}
}

# Table of one arc of the partition's view at one corner, as {slews values}
proc clock_report::table { corner type } {
  variable tables
  if { [dict exists $tables $corner $type] } {
    return [dict get $tables $corner $type]
  }
  set key [string toupper $corner]
  set path ""
  foreach lib $::env(ADDITIONAL_${key}_LIBS) {
    if { [string match "*$::env(TOP_PARTITION_CELL)_*.lib" $lib] } {
      set path $lib
    }
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  # The arc's first table, and the slews of its template
  set template ""
  set values ""
  set found 0
  foreach line $lines {
    if { [regexp "timing_type : $type;" $line] } {
      set found 1
    } elseif { $found && $template == "" } {
      regexp {cell_rise\((\w+)\)} $line -> template
    } elseif { $found && [regexp {values\("([^"]+)"\)} $line -> values] } {
      break
    }
  }
  if { $values == "" } {
    utl::error FLW 931 "No $type arc in $path."
  }
  set in_template 0
  foreach line $lines {
    if { [string match "*lu_table_template($template)*" $line] } {
      set in_template 1
    } elseif { $in_template && [regexp {index_1\("([^"]+)"\)} $line -> slews] } {
      break
    }
  }
  set table [list [split $slews ,] [split $values ,]]
  dict set tables $corner $type $table
  return $table
}

proc clock_report::lookup { table slew } {
  lassign $table slews values
  for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
  set s0 [lindex $slews [expr {$index - 1}]]
  set s1 [lindex $slews $index]
  set v0 [lindex $values [expr {$index - 1}]]
  set v1 [lindex $values $index]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# {top_min top_max top_mean top_count part_min part_max} at one corner, the
# late rising arrival at every register clock pin of clk_dsp
proc clock_report::spread { corner } {
  set block [ord::get_db_block]
  set top {}
  set partitions {}
  foreach pin [all_registers -clock_pins -clock clk_dsp] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if { ![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival] } {
      utl::error FLW 932 "No rising clock arrival at [get_full_name $pin]."
    }
    if { [$master getName] == $::env(TOP_PARTITION_CELL) } {
      set slew [get_property $pin slew_max_rise]
      lappend partitions [expr {$arrival + [lookup [table $corner max_clock_tree_path] $slew]}]
    } elseif { ![$master isBlock] && ![string match "*lgcp*" [$master getName]] } {
      lappend top $arrival
    }
  }
  set sum [tcl::mathop::+ {*}$top]
  return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [expr {$sum / [llength $top]}] \
    [llength $top] [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]]
}

proc clock_report::print { stage } {
  foreach corner $::env(CORNERS) {
    lassign [spread $corner] top_min top_max top_mean count part_min part_max
    set low [expr {min($top_min, $part_min)}]
    set high [expr {max($top_max, $part_max)}]
    puts [format "Clock %s, %s: top registers %.3f to %.3f (mean %.3f, %d), partition registers %.3f to %.3f, both levels %.3f to %.3f, spread %.3f" \
      $stage $corner $top_min $top_max $top_mean $count $part_min $part_max $low $high [expr {$high - $low}]]
  }
}
