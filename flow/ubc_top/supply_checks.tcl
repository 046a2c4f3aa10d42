# Supplies, clamps and the scan enable tree, by query

# supply_checks::run prints the counts and returns what breaks the power
# plan. It needs only the database, so it runs in the final report and on
# the small layouts of tests/cases.

namespace eval supply_checks {}

proc supply_checks::run { block } {
  set findings {}
  set dbu [$block getDbUnitsPerMicron]
  set partition_cell $::env(TOP_PARTITION_CELL)
  set switched $::env(TOP_SWITCHED_PARTITIONS)

  # Partitions and top cells by supply net
  set on_net [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "*fill*" [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] != "POWER" } {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net == "NULL" ? "none" : [$net getName]}]
      if { [$master getName] == $partition_cell } {
        set wanted [expr {[$inst getName] in $switched ? "VDD_SW" : "VDD_AON"}]
        puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] on $net_name"
        if { $net_name != $wanted } {
          lappend findings "[$inst getName] is on $net_name, not $wanted"
        }
      } else {
        dict incr on_net $net_name
        if { $net_name != "VDD_AON" } {
          lappend findings "top cell [$inst getName] is on $net_name, not VDD_AON"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "GROUND" && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] != "VSS") } {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is not on VSS"
      }
    }
  }
  dict for {net_name count} $on_net {
    puts "Supply: $count supply pins of top cells and SRAMs on $net_name"
  }

  # Top cells in the switched region
  set region [$block findRegion VDD_SW_region]
  if { $region == "NULL" } {
    lappend findings "the design has no VDD_SW_region"
  } else {
    set inside 0
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if { ![[$inst getMaster] isBlock] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
             [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] } {
          incr inside
          if { $inside <= 3 } {
            lappend findings "top cell [$inst getName] stands in the switched region"
          }
        }
      }
    }
    puts "Supply: $inside top cells in the switched region"
  }

  # Clamps below the pair's pins
  # Every load of a switched partition's output is a clamp gate in the strip,
  # within TOP_CLAMP_REACH of the pin in x and y, and no buffer.
  set reach [expr {round($::env(TOP_CLAMP_REACH) * $dbu)}]
  set clamps 0
  set farthest 0
  foreach name $switched {
    set partition [$block findInst $name]
    set south [[$partition getBBox] yMin]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { $gate == $partition || [[$gate getMaster] getName] == "sg13g2_antennanp" } {
          continue
        }
        lassign [$load getAvgXY] found x y
        set distance [expr {max(abs($x - $pin_x), abs($y - $pin_y))}]
        set farthest [expr {max($farthest, $distance)}]
        if { ![string match "u_clamp*" [$gate getName]] || [regexp {^sg13g2_(buf|dlygate|inv)} [[$gate getMaster] getName]] } {
          lappend findings "$name/[[$iterm getMTerm] getName] drives [$gate getName], which is no clamp"
        } elseif { $distance > $reach || $y > $south } {
          lappend findings [format "clamp %s is %.1f um from %s/%s" [$gate getName] \
            [expr {double($distance) / $dbu}] $name [[$iterm getMTerm] getName]]
        }
        incr clamps
      }
    }
  }
  puts [format "Supply: %d clamp gates on the pair's outputs, at most %.1f um from their pins" \
    $clamps [expr {double($farthest) / $dbu}]]
  if { $clamps == 0 } {
    lappend findings "no clamp gate on the outputs of $switched"
  }

  # Scan enable tree
  # Every net from the scan_en port through its buffers keeps to the fanout
  # limit of 8, and the tree reaches every scan input.
  set net [[$block findBTerm scan_en] getNet]
  set nets [list $net]
  set largest 0
  set reached 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] == "sg13g2_antennanp" } {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if { [[$iterm getMTerm] getName] == "SCE" } {
        incr reached
      } elseif { [regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  set scan_inputs 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SCE] != "NULL" } {
      incr scan_inputs
    }
  }
  puts "Scan enable: reaches $reached of $scan_inputs scan inputs, largest fanout $largest"
  if { $reached != $scan_inputs || $largest > 8 } {
    lappend findings "scan_en reaches $reached of $scan_inputs scan inputs with a largest fanout of $largest"
  }
  return $findings
}
