# Top level, with the branch partition as a hardened block
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

# The chip grid feeds the TopMetal2 straps at these taps alone: four on
# VDD_AON in the west half, four on VDD_SW over the switched region and six
# on VSS over the whole width, evenly spaced in x, two rows in y. They are
# the taps that flow/ubc_top/pdn.tcl reports (reports/grid_taps.csv) for the
# die of 3824.16 x 1273.86 um, so they move with the grid.
[power]
mode = "four_branch"
sources.VDD_AON = [["TopMetal2", 478.02, 166.42], ["TopMetal2", 478.02, 806.42], ["TopMetal2", 1434.06, 166.42], ["TopMetal2", 1434.06, 806.42]]
sources.VDD_SW = [["TopMetal2", 2390.10, 566.42], ["TopMetal2", 2390.10, 1046.42], ["TopMetal2", 3346.14, 566.42], ["TopMetal2", 3346.14, 1046.42]]
sources.VSS = [["TopMetal2", 637.36, 186.42], ["TopMetal2", 637.36, 786.42], ["TopMetal2", 1912.08, 186.42], ["TopMetal2", 1912.08, 786.42], ["TopMetal2", 3186.80, 186.42], ["TopMetal2", 3186.80, 786.42]]
