# Scan flops

# Every flop of the top is rebuilt as the kit's scan flop of the same drive,
# with scan enable wired now and the scan input left open until the chains
# are stitched after the first global placement. A change of master that
# adds pins has no command in the database, so each flop is created anew
# under the old name and in the old module. This must run before the power
# grid exists.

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
  utl::error FLW 950 "The netlist has no scan_en net."
}

set replaced 0
set unmatched {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    if { [regexp {^sg13g2_(s?df|dl[hl])} $master_name] && ![string match sg13g2_sdf* $master_name] } {
      lappend unmatched "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $flop
  }
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr replaced
}

puts "Scan replacement: $replaced flops replaced"
if { [llength $unmatched] > 0 } {
  utl::error FLW 951 "[llength $unmatched] sequential cells have no scan twin, such as [lindex $unmatched 0]."
}
