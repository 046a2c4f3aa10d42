# Slack at each corner, hold cells and the clock spread of both levels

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
  clock_report::print $stage
}
