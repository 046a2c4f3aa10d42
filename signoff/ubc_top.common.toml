# Top level, every check but the design, its layout files, and the power
# and its workload, which each configuration of ubc_top gives

# The kit's extra-rule decks read the whole merged layout in single-threaded
# runs, and two of them took over 110 minutes on this die, near the default
# time-out of 180 minutes a tool on a large die: every time-out is tripled.
patience = 3

[[mode]]
name = "four_branch"
sdc = ["constraints/ubc_top.four_branch.sdc"]

[[mode]]
name = "two_branch"
sdc = ["constraints/ubc_top.two_branch.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ubc_top.scan_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The branch partition, with views of its own layout at each corner
[[macro]]
name = "ubc_branch"
lef = "build/ubc_branch/views/ubc_branch.lef"
gds = "build/ubc_branch/views/ubc_branch.gds"
lib = { slow = "build/ubc_branch/views/ubc_branch_slow.lib", typical = "build/ubc_branch/views/ubc_branch_typ.lib", fast = "build/ubc_branch/views/ubc_branch_fast.lib" }

# Port budgets beyond the specification's. The scan ports keep the tester's
# 40% of the period in the functional modes too, and the tester drives the
# functional ports in scan_shift.
[[timing.port]]
name = ["scan_in*"]
modes = ["four_branch", "two_branch"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["four_branch", "two_branch"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["fft*", "grant_data*", "grant_valid", "grant_last", "out_ready"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["grant_ready", "out_i*", "out_q*", "out_leaf*", "out_subch*", "out_sym_start", "out_valid"]
modes = ["scan_shift"]
output_ns = [0.0, 16.0]

# Crossings
# The partitions synchronize their own reset, configuration request and BIST
# request, and their own runs check those schemes. Here each crossing ends at
# a partition pin.
[[crossing]]
scheme = "other"
from = ["rst_dsp_n"]
to = ["u_branch*.rst_n"]
modes = ["four_branch", "two_branch"]
reason = "each partition releases its rst_n through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring*.cfg_req", "u_ring*.cfg_addr", "u_ring*.cfg_data", "u_tap.bist_run"]
to = ["u_branch*.cfg_req", "u_branch*.cfg_addr", "u_branch*.cfg_data", "u_branch*.bist_run"]
reason = "synchronized inside the partition; cfg_addr and cfg_data stay in the station's hold register, which no reset clears, until its next transfer starts"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["four_branch", "two_branch"]
reason = "each reset is asserted asynchronously and released by a reset synchronizer on the clock of the registers it resets (rst_dsp_n also by u_status_reset on clk_ring, for the stations' status mirrors)"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets while it shifts"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls that the tester sets before a pattern and holds through it"

# clk_ring to clk_dsp: requests of the four-phase transfers and the BIST run
[[crossing]]
scheme = "synchroniser"
from = ["u_ring*.cfg_req", "u_ring4.top_status.request", "u_tap.bist_run"]
reason = "request levels into the two-flop synchronizers of the top's configuration copy, its status snapshot and its BIST controller"

# clk_dsp to clk_ring: acknowledges, status flags and BIST results. The
# pair's outputs pass their clamps on the way, whose enable changes only
# while the pair is idle and out of the mask.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sink.cfg_ack", "u_cfg_sink.complete", "u_cfg_sink.snapshot.ack", "u_pair_ctrl.pair_off", "u_pair_ctrl.iso_q",
        "u_mbist.done_flag", "u_mbist.fail_flag",
        "u_branch*.cfg_ack", "u_branch*.cfg_complete", "u_branch*.init_done", "u_branch*.bist_done", "u_branch*.bist_fail"]
gated_by = ["u_pair_ctrl.iso_q"]
reason = "acknowledge and status levels into the two-flop synchronizers of the ring stations and the TAP"

# Held words, taken on a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_ring*.cfg_addr", "u_ring*.cfg_data"]
reason = "held by the station's hold register, which no reset clears, from the request until the station's next transfer starts; loaded into the top's copy on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sink.snapshot.data"]
reason = "status snapshot held by the top's copy from its acknowledge on, and taken by station 4 on the synchronized acknowledge"

# Scan is stitched after global placement, and the scan ports of the RTL
# carry nothing until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
