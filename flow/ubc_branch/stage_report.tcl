# Slack at each corner and the clock tree, for the logs of the later stages

# Clock arrival at one corner, midway between early and late, as
# {min max mean count}, at the registers or at the SRAMs. Clock gates count
# as neither.
proc clock_arrivals { corner macros } {
  set block [ord::get_db_block]
  set times {}
  foreach pin [all_registers -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if { [$master isBlock] != $macros || [string match "*lgcp*" [$master getName]] } {
      continue
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$sum / [llength $times]}] [llength $times]]
}

proc report_stage { stage } {
  puts "Stage $stage"
  foreach corner $::env(CORNERS) {
    foreach {side name} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
      }
      puts [format "  %-5s %-5s worst slack %.3f" $corner $name $worst]
    }
  }
  puts [format "  TNS setup %.3f, hold %.3f" [sta::total_negative_slack_cmd max] \
    [sta::total_negative_slack_cmd min]]

  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^hold\d+$} [lindex [split [$inst getName] /] end]] } {
      incr hold_cells
    }
  }
  puts "  hold cells $hold_cells"

  foreach corner $::env(CORNERS) {
    foreach {macros kind} {0 registers 1 SRAMs} {
      lassign [clock_arrivals $corner $macros] early late mean count
      puts [format "  %-5s clock at %d %s %.3f to %.3f, mean %.3f, spread %.3f" \
        $corner $count $kind $early $late $mean [expr {$late - $early}]]
    }
  }
  report_clock_skew
}
