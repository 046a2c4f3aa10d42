# gatesyn script for one level of the block. tools.mk sets the SYNTH_*
# variables: top module, RTL, SDC, output folder, black boxes, parameters.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner: the cells first, since they set the units
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# The RTL instantiates the kit's clock gate, which the library bars from
# inference
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names, their polarity and their number, so that
# sign-off's RTL check can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Units stay modules, so their cells can be counted
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

# Sources
set options {-ignore_assertions}
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
