# Release 1.4: the top after the start-bound monitor's ECO on the routed
# top of release 1.3, with the patched RTL and bench under build/eco/src
include = ["signoff/ubc_top.limits.toml", "signoff/ubc_top.common.toml"]

design = "designs/ubc_top_eco.json"

[files]
synth = "build/eco/synth/ubc_top.v"
def = "build/eco/flow/results/ihp-sg13g2/ubc_top/eco/6_final.def"
gds = "build/eco/flow/results/ihp-sg13g2/ubc_top/eco/6_final.gds"

# The routed top of release 1.3 is the start. Ports, pins, outline, the
# start's placement and its clock tree stay; what the ECO adds or takes out
# is listed below.
[frozen]
start = "build/ubc_top/flow/results/ihp-sg13g2/ubc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_start_monitor.*",
  "u_cfg_sink.slot[2].value[11]$_DFF_PP0_",
  "u_cfg_sink.snapshot.data[42]$_DFF_P_",
  "u_ring4.top_status.snap[42]$_DFF_PN0_",
  "u_ring4._372_", "u_ring4._373_", "u_ring4._374_", "u_ring4._375_", "u_ring4._376_",
]
reason = "The clock tree gains the monitor's twelve flops and the three flops of the flag's handshakes (FLAG_CLEAR bit 11, the clk_dsp snapshot's bit 42 and station 4's bit 42), each on a leaf of its own clock with spare fanout, and no clock buffer. The five gates of station 4's old read mux for ring_out_data[3] are dead once the register takes its new cone, and are removed. Fill and decap cells around the new cells were taken out for room and are not start cells of the check."

# Same grid taps as release 1.3: the ECO changes no supply
[power]
mode = "four_branch"
sources.VDD_AON = [["TopMetal2", 515.70, 192.88], ["TopMetal2", 515.70, 872.88], ["TopMetal2", 1547.10, 192.88], ["TopMetal2", 1547.10, 872.88]]
sources.VDD_SW = [["TopMetal2", 2578.50, 632.88], ["TopMetal2", 2578.50, 1112.88], ["TopMetal2", 3609.90, 632.88], ["TopMetal2", 3609.90, 1112.88]]
sources.VSS = [["TopMetal2", 687.60, 172.88], ["TopMetal2", 687.60, 852.88], ["TopMetal2", 2062.80, 172.88], ["TopMetal2", 2062.80, 852.88], ["TopMetal2", 3438.00, 172.88], ["TopMetal2", 3438.00, 852.88]]

# The ECO's own targets, set from the patch (eco/patch_netlist.py's plan):
# 15 flops, 50 gates and 2 buffers on full nets, with room for up to 13
# hold cells; the 5 dead gates of the old read mux; no start cell moved;
# the 121 nets that the patch touches, with the neighbours that the router
# rips up on the way, within 180.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180
