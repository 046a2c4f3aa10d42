# Branch partition, hardened and placed four times in the top
include = "signoff/ubc_branch.limits.toml"
design = "designs/ubc_branch.json"

[files]
synth = "build/synth/ubc_branch/ubc_branch.v"
def = "build/ubc_branch/flow/results/ihp-sg13g2/ubc_branch/base/6_final.def"
gds = "build/ubc_branch/flow/results/ihp-sg13g2/ubc_branch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ubc_branch.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ubc_branch.scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The grant memory of the top, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets
#
# Every signal pin of the partition is one cycle of flight from or to a top
# register, so the two levels share P - U = 7.27 - 0.22 = 7.05 ns at the slow
# corner. The top's worst flights, at about 0.55 ns/mm of buffered wire on
# Metal2 to Metal5:
#
#   samples, west-edge port register to branch 3's pin zone, about 3.5 mm:
#     clock to Q 0.45 + wire 1.93 + 5% derate 0.12 + level skew 0.70 = 3.20 ns
#   return, branch 0 or 3 pin zone through its clamp to the combiner, 1.6 mm:
#     wire 0.88 + clamp 0.15 + setup 0.10 + derate 0.06 + level skew 0.70 = 1.89 ns
#
# The partition needs about 0.5 ns from a pin to its port register and 0.8 ns
# from its output register to a pin (clock to Q 0.45 + 0.5 mm 0.28 + derate).
# Both directions get a budget of 4.5 ns outside the partition. The top then
# keeps 1.3 ns over its worst sample flight, and the partition keeps
# 7.05 - 4.5 = 2.55 ns, over three times what it needs. The clk_ring inputs
# (cfg_req, cfg_addr, cfg_data, bist_run) have no clock here, so they get the
# same 2.5 ns share of the top's one-period bound by set_max_delay. In
# scan_shift every port takes the tester's 16 ns of the 40 ns period.
[[timing.port]]
name = ["smp_*", "bc_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = ["ret_*", "init_done", "cfg_complete", "cfg_ack", "bist_done", "bist_fail"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 25

[[timing.port]]
name = ["smp_*", "bc_*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = ["ret_*", "init_done", "cfg_complete", "cfg_ack", "bist_done", "bist_fail"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]
load_ff = 25

# Scan ports keep the tester's 40% of the period in both modes
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]
load_ff = 25

# Inputs from clk_ring registers, bounded by set_max_delay
[[timing.port]]
name = ["cfg_req", "cfg_addr", "cfg_data*", "bist_run"]
driver = "sg13g2_buf_2"
load_ff = 25

# Clock, reset and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 25

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released by the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "request of the four-phase configuration transfer from the branch's ring station on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["cfg_addr", "cfg_data"]
reason = "held by the ring station's hold register, which no reset clears, from the request until the station's next transfer starts; loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["bist_run"]
reason = "BIST request level from the TAP on clk_ring"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls that the tester sets before a pattern and holds through it"

# Scan is stitched after global placement, and the scan ports of the RTL
# carry nothing until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# Fed over its TopMetal1 supply pins, which the top's grid joins from TopMetal2
[power]
mode = "func"
