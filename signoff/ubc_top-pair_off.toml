# Power of two_branch with the pair off, on the workload played with the
# pair held off from power-up. Run with --only power: the other checks
# are those of ubc_top.toml. Each partition is counted at its own
# sign-off power, so the two that are off must be taken out of the sum.
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

[power]
mode = "two_branch"
workload = "test=workload +workload_pair=0"
sources.VDD_AON = [["TopMetal2", 501.30, 161.54], ["TopMetal2", 501.30, 841.54], ["TopMetal2", 1503.90, 161.54], ["TopMetal2", 1503.90, 841.54]]
sources.VDD_SW = [["TopMetal2", 2506.50, 601.54], ["TopMetal2", 2506.50, 1081.54], ["TopMetal2", 3509.10, 601.54], ["TopMetal2", 3509.10, 1081.54]]
sources.VSS = [["TopMetal2", 668.40, 181.54], ["TopMetal2", 668.40, 821.54], ["TopMetal2", 2005.20, 181.54], ["TopMetal2", 2005.20, 821.54], ["TopMetal2", 3342.00, 181.54], ["TopMetal2", 3342.00, 821.54]]
