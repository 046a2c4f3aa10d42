# Netlists of a routed database: one for simulation, one for LVS

# Inputs from the environment: HANDOFF_DB, HANDOFF_NETLIST (simulation) and
# HANDOFF_LVS_NETLIST (with supplies and every cell).
read_db $::env(HANDOFF_DB)

# Fill, decap and tap cells have no signal pin. Antenna diodes keep theirs,
# because the parasitics name the diode pins.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$pin getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical $master
  }
}
puts "physical-only masters: $physical"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
