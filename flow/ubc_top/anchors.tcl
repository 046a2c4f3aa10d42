# Cells fixed at macro pins

source [file join [file dirname [info script]] anchor.tcl]
anchor::init
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read capture registers
# The register behind each grant SRAM output sits in the rows just above the
# macro's pin edge. The clock-to-output of the SRAM leaves about 1.2 ns of the
# period, too little for a wire that the placer would stretch towards the
# register's loads. The net between them is kept from repair, which
# otherwise puts a buffer in front of the register.
set captured 0
set distance 0
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_1P_*" [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set flop [anchor::capture_flop $net]
    if { $flop == "" } {
      utl::warn FLW 961 "[$inst getName]/[[$iterm getMTerm] getName] drives no register directly."
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {max($distance, [anchor::place $flop $x $y])}]
    $net setDoNotTouch 1
    incr captured
  }
}
puts [format "Anchors: %d read capture registers, at most %.1f um from their SRAM pins" \
  $captured [expr {double($distance) / $dbu}]]

# Pair clamps
# Every net leaving a switched partition meets its clamp in the rows right
# below the partition's pin, so that the unclamped part stays short. The
# clamps keep their cells and names through repair, because the power intent
# names them, and the nets into them are kept too: a hold buffer there would
# stand on VDD_AON with a floating input while the pair is off.
set clamps 0
set distance 0
foreach name $::env(TOP_SWITCHED_PARTITIONS) {
  set partition [$block findInst $name]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { $gate != $partition && [string match "u_clamp*" [$gate getName]] } {
        set distance [expr {max($distance, [anchor::place $gate $x $y])}]
        $gate setDoNotTouch 1
        $net setDoNotTouch 1
        incr clamps
      }
    }
  }
}
puts [format "Anchors: %d clamp gates, at most %.1f um from their partition pins" \
  $clamps [expr {double($distance) / $dbu}]]

# Ring stations and broadcast
# A register whose output reaches partition pins with no logic between them
# stands below those pins: the configuration registers of each ring station
# under their partition, and the broadcast registers at the centre of the
# four pin zones, so that every branch sees the same flight. Registers fed
# by a top port are left to port_registers.tcl.
set partition_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TOP_PARTITION_CELL) } {
    lappend partition_names [$inst getName]
  }
}
set driven 0
set distance 0
set seen {}
foreach name $partition_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $seen [$net getName]] >= 0 } {
      continue
    }
    lappend seen [$net getName]
    set driver ""
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [$other isOutputSignal] && [[$other getMTerm] getName] == "Q" } {
        set driver $inst
      } elseif { [[$inst getMaster] getName] == $::env(TOP_PARTITION_CELL) } {
        lassign [$other getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if { $driver == "" || [$driver getPlacementStatus] == "FIRM" } {
      continue
    }
    set fed_by_port 0
    set d_net [[$driver findITerm D] getNet]
    if { $d_net != "NULL" && [llength [$d_net getBTerms]] > 0 } {
      set fed_by_port 1
    }
    if { !$fed_by_port } {
      set distance [expr {max($distance, [anchor::place $driver [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]])}]
      incr driven
    }
  }
}
puts [format "Anchors: %d registers at the partition pins they drive, at most %.1f um away" \
  $driven [expr {double($distance) / $dbu}]]
