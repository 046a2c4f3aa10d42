# Power of two_branch with the pair off, on the workload played with the
# pair held off from power-up. Run with --only power: the other checks
# are those of ubc_top.toml. Each partition is counted at its own
# sign-off power, so the two that are off must be taken out of the sum.
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

design = "designs/ubc_top.json"

[files]
synth = "build/synth/ubc_top/ubc_top.v"
def = "build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.def"
gds = "build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.gds"

[power]
mode = "two_branch"
workload = "test=workload +workload_pair=0"
sources.VDD_AON = [["TopMetal2", 515.70, 192.88], ["TopMetal2", 515.70, 872.88], ["TopMetal2", 1547.10, 192.88], ["TopMetal2", 1547.10, 872.88]]
sources.VDD_SW = [["TopMetal2", 2578.50, 632.88], ["TopMetal2", 2578.50, 1112.88], ["TopMetal2", 3609.90, 632.88], ["TopMetal2", 3609.90, 1112.88]]
sources.VSS = [["TopMetal2", 687.60, 172.88], ["TopMetal2", 687.60, 852.88], ["TopMetal2", 2062.80, 172.88], ["TopMetal2", 2062.80, 852.88], ["TopMetal2", 3438.00, 172.88], ["TopMetal2", 3438.00, 852.88]]
