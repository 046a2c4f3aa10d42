# Power of two_branch with the pair off, on the workload played with the
# pair held off from power-up. Run with --only power: the other checks
# are those of ubc_top.toml. Each partition is counted at its own
# sign-off power, so the two that are off must be taken out of the sum.
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

[power]
mode = "two_branch"
workload = "test=workload +workload_pair=0"
sources.VDD_AON = [["TopMetal2", 478.02, 166.42], ["TopMetal2", 478.02, 806.42], ["TopMetal2", 1434.06, 166.42], ["TopMetal2", 1434.06, 806.42]]
sources.VDD_SW = [["TopMetal2", 2390.10, 566.42], ["TopMetal2", 2390.10, 1046.42], ["TopMetal2", 3346.14, 566.42], ["TopMetal2", 3346.14, 1046.42]]
sources.VSS = [["TopMetal2", 637.36, 186.42], ["TopMetal2", 637.36, 786.42], ["TopMetal2", 1912.08, 186.42], ["TopMetal2", 1912.08, 786.42], ["TopMetal2", 3186.80, 186.42], ["TopMetal2", 3186.80, 786.42]]
