# Hold ECO on the routed top

# The flow repairs hold on estimated wires, and sign-off found a few scan
# paths up to 85 ps worse on extracted ones at the fast corner. The routed
# database is extracted here, and what misses TOP_ECO_HOLD_MARGIN is
# repaired in place: new cells are legalized around the others, which stay
# put, and only the nets they touch are routed again.
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] fastroute.tcl]

proc worst_hold {} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  read_spef $spef
}

set_propagated_clock [all_clocks]
eco_extract eco_before
report_stage "routed, before the hold ECO"

set margin $::env(TOP_ECO_HOLD_MARGIN)
set worst [worst_hold]
if { $worst >= $margin } {
  puts [format "Hold ECO: worst hold slack %.3f ns, not under %.3f ns, nothing to repair" $worst $margin]
  return
}
puts [format "Hold ECO: worst hold slack %.3f ns, repairing to %.3f ns" $worst $margin]

# Fill cells make way for the repair
# Only the fill cells go. remove_fillers would take the decap cells as
# well, and they can only come back before detailed routing.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(TOP_ECO_FILL_CELLS) } {
    odb::dbInst_destroy $inst
  }
}

# Cells before the repair, and their masters
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

# New and resized cells move, the rest are locked while they are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Hold ECO: [llength $changed] new or resized cells"

# Nets on the changed cells lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Hold ECO: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas

filler_placement $::env(TOP_ECO_FILL_CELLS)
global_connect

eco_extract eco_after
report_stage "routed, after the hold ECO"
