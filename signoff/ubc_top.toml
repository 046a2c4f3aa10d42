# Top level, with the branch partition as a hardened block
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

design = "designs/ubc_top.json"

[files]
synth = "build/synth/ubc_top/ubc_top.v"
def = "build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.def"
gds = "build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds"

# The chip grid feeds the TopMetal2 straps at these taps alone: four on
# VDD_AON in the west half, four on VDD_SW over the switched region and six
# on VSS over the whole width, evenly spaced in x, two rows in y. They are
# the taps that flow/ubc_top/pdn_finish.tcl reports (grid_taps.csv) for the
# die of 4125.60 x 1375.92 um; make check-grid-taps fails when they and
# the grid part.
[power]
mode = "four_branch"
sources.VDD_AON = [["TopMetal2", 515.70, 192.88], ["TopMetal2", 515.70, 872.88], ["TopMetal2", 1547.10, 192.88], ["TopMetal2", 1547.10, 872.88]]
sources.VDD_SW = [["TopMetal2", 2578.50, 632.88], ["TopMetal2", 2578.50, 1112.88], ["TopMetal2", 3609.90, 632.88], ["TopMetal2", 3609.90, 1112.88]]
sources.VSS = [["TopMetal2", 687.60, 172.88], ["TopMetal2", 687.60, 852.88], ["TopMetal2", 2062.80, 172.88], ["TopMetal2", 2062.80, 852.88], ["TopMetal2", 3438.00, 172.88], ["TopMetal2", 3438.00, 852.88]]
