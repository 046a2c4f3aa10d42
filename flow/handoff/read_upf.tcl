# Power intent read on the top's netlist

# Inputs from the environment: HANDOFF_LEFS, HANDOFF_NETLIST, HANDOFF_TOP
# and HANDOFF_UPF.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_upf -file $::env(HANDOFF_UPF)
puts "read $::env(HANDOFF_UPF) on $::env(HANDOFF_NETLIST)"
