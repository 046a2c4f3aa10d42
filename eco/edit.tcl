# Functional ECO on the routed top: the patch's cells are put into the
# database, placed among the locked cells of the start, and the nets they
# touch are routed again globally
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Database dump for the patch
set dump [open $::env(ECO_DUMP) w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $dump "M [$master getName] [$mterm getName] [$mterm getIoType]"
    }
  }
}
foreach inst [$block getInsts] {
  set signal {}
  set supply -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      if { [[$iterm getMTerm] getName] eq "VDD" } {
        set supply [$net getName]
      }
      continue
    }
    lappend signal "P [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]"
  }
  if { [llength $signal] == 0 } {
    continue
  }
  set location [$inst getLocation]
  puts $dump "I [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getPlacementStatus] $supply"
  puts $dump [join $signal "\n"]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    puts $dump "B [$bterm getName] [$net getName]"
  }
}
close $dump

exec python3 $::env(ECO_PATCH_SCRIPT) --netlist $::env(ECO_FLAT_NETLIST) --dump $::env(ECO_DUMP) \
  --changed {*}$::env(ECO_CHANGED_REGISTERS) --tcl $::env(ECO_PLAN) --record $::env(ECO_PLAN_RECORD) >@ stdout 2>@ stderr

# Fill cells make way for the new cells; decap stays
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
  }
}

global_route -start_incremental

# Edits of the patch
proc eco_net_create { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] eq "NULL" } {
    odb::dbNet_create $block $name
  }
}

proc eco_inst_create { name master x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error ECO 1 "Cell $name ($master) could not be created."
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect { inst_name pin net_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if { $inst eq "NULL" || $net eq "NULL" } {
    utl::error ECO 2 "No cell $inst_name or net $net_name."
  }
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_disconnect { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error ECO 3 "No cell $inst_name."
  }
  [$inst findITerm $pin] disconnect
}

proc eco_inst_destroy { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error ECO 4 "No cell $inst_name."
  }
  odb::dbInst_destroy $inst
}

proc eco_clock_net { net_name } {
  [[ord::get_db_block] findNet $net_name] setSigType CLOCK
}

source $::env(ECO_PLAN)

# Nets without a pin left go
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Decap cells around each new cell make room for it, so that it lands near
# its logic
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(16 * $dbu)}]
set reach_y [expr {round(8 * $dbu)}]
set room {}
foreach name $eco_new_cells {
  lassign [[$block findInst $name] getLocation] x y
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x &&
         [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y } {
      lappend room [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
puts "ECO: [llength $room] decap cells taken out for room"
set report [open $::env(ECO_DECAP_REMOVED) w]
puts $report [join $room "\n"]
close $report

# New cells move, the start's cells are locked
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getName] ni $eco_new_cells && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report of the moves from the planned places
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts "ECO cell $name [[$inst getMaster] getName] at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] um"
}

# Wires of every touched net and of the new cells' nets are routed again
set rerouted {}
foreach name $eco_new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set rerouted $name $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $rerouted] nets routed again"
set report [open $::env(ECO_REROUTED) w]
puts $report [join [lsort [dict keys $rerouted]] "\n"]
close $report

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/eco_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_1_grt.sdc
