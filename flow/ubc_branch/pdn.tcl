# Supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 and TopMetal1 straps that run to the die edge, where they
# are the partition's supply pins. The top joins them from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -spacing 22.0 -pitch 50.4 \
  -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5 straps
# at a 20 um pitch cross them, and the core grid's TopMetal1 straps pick the
# Metal5 straps up. The offset of 8 um puts a VDD strap over the lower VDD!
# columns (0 to 38.8 um) and another over the VDDARRAY! columns (from
# 45.5 um up) of both SRAM heights.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
