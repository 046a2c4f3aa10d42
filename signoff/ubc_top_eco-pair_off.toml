# Power of two_branch with the pair off on the top after the ECO of
# release 1.4, as signoff/ubc_top-pair_off.toml gives it for release 1.3.
# Run with --only power.
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

design = "designs/ubc_top_eco.json"

[files]
synth = "build/eco/synth/ubc_top.v"
def = "build/eco/flow/results/ihp-sg13g2/ubc_top/eco/6_final.def"
gds = "build/eco/flow/results/ihp-sg13g2/ubc_top/eco/6_final.gds"

[power]
mode = "two_branch"
workload = "test=workload +workload_pair=0"
sources.VDD_AON = [["TopMetal2", 515.70, 192.88], ["TopMetal2", 515.70, 872.88], ["TopMetal2", 1547.10, 192.88], ["TopMetal2", 1547.10, 872.88]]
sources.VDD_SW = [["TopMetal2", 2578.50, 632.88], ["TopMetal2", 2578.50, 1112.88], ["TopMetal2", 3609.90, 632.88], ["TopMetal2", 3609.90, 1112.88]]
sources.VSS = [["TopMetal2", 687.60, 172.88], ["TopMetal2", 687.60, 852.88], ["TopMetal2", 2062.80, 172.88], ["TopMetal2", 2062.80, 852.88], ["TopMetal2", 3438.00, 172.88], ["TopMetal2", 3438.00, 852.88]]
