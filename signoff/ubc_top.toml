# Top level, with the branch partition as a hardened block
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

# The chip grid feeds the TopMetal2 straps at these taps alone: four on
# VDD_AON in the west half, four on VDD_SW over the switched region and six
# on VSS over the whole width, evenly spaced in x, two rows in y. They are
# the taps that flow/ubc_top/pdn_finish.tcl reports (grid_taps.csv) for the
# die of 4010.40 x 1338.12 um; make check-grid-taps fails when they and
# the grid part.
[power]
mode = "four_branch"
sources.VDD_AON = [["TopMetal2", 501.30, 161.54], ["TopMetal2", 501.30, 841.54], ["TopMetal2", 1503.90, 161.54], ["TopMetal2", 1503.90, 841.54]]
sources.VDD_SW = [["TopMetal2", 2506.50, 601.54], ["TopMetal2", 2506.50, 1081.54], ["TopMetal2", 3509.10, 601.54], ["TopMetal2", 3509.10, 1081.54]]
sources.VSS = [["TopMetal2", 668.40, 181.54], ["TopMetal2", 668.40, 821.54], ["TopMetal2", 2005.20, 181.54], ["TopMetal2", 2005.20, 821.54], ["TopMetal2", 3342.00, 181.54], ["TopMetal2", 3342.00, 821.54]]
