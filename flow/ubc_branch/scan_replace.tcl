# Scan flops

# Every flop is replaced by the kit's scan flop of the same drive, with the
# same connections. Scan enable is wired now, and the scan inputs are left
# open until the chains are stitched by location after the first global
# placement. The database has no command for a change of master with new
# pins, so each flop is created anew and takes the old one's name.

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "The netlist has no scan_en net."
}

set replaced 0
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [dict exists $scan_twin $master_name] } {
    set name [$inst getName]
    set new_master [$db findMaster [dict get $scan_twin $master_name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    if { $module != "NULL" && $module != [$block getTopModule] } {
      $module addInst $flop
    }
    dict for {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr replaced
  } elseif { [string match "sg13g2_df*" $master_name] } {
    lappend left_out [$inst getName]
  }
}

puts "Scan replacement: $replaced flops replaced"
if { [llength $left_out] > 0 } {
  utl::error FLW 911 "[llength $left_out] flops have no scan twin, such as [lindex $left_out 0]."
}
