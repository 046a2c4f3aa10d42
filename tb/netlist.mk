# Scan shift and four-state simulations of the netlists, with the bad copies
# that each bench must reject. Used with the Makefile, such as
# make -f Makefile -f tb/netlist.mk netlist-checks

include tools/netlist_sim.mk

NETLIST_SIM ?= $(BUILD)/netlist_sim
BRANCH_NETLIST ?= $(BRANCH_RESULTS)/6_final.v

# The top's final netlist once its flow has finished, before that a netlist
# written from its placed and stitched database
TOP_FINAL_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_PLACED_NETLIST = $(NETLIST_SIM)/top_placed/ubc_top.v
TOP_NETLIST ?= $(if $(wildcard $(TOP_FINAL_NETLIST:.v=.def)),$(TOP_FINAL_NETLIST),$(TOP_PLACED_NETLIST))

NETLIST_MAP = python3 tb/netlist_map.py --kit $(KIT_REF)
NETLIST_BENCH = $(BENCH_FILES) tb/ubc_netlist_tb.sv
NETLIST_PLUSARGS ?=
SCAN_BRANCH = $(NETLIST_SIM)/scan_branch
SCAN_TOP = $(NETLIST_SIM)/scan_top
FOUR_STATE = $(NETLIST_SIM)/four_state
BAD = $(NETLIST_SIM)/bad

.PHONY: netlist-checks scan-branch scan-top netlist-sim netlist-pair netlist-bist \
  netlist-bad netlist-bad-link netlist-bad-ports netlist-bad-test-mode netlist-bad-clamp netlist-bad-output

netlist-checks: scan-branch scan-top netlist-sim netlist-bad

$(TOP_PLACED_NETLIST): FLOW_THREADS = 2
$(TOP_PLACED_NETLIST): $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call placed_netlist,$<,$@)

# Chain maps traced in the netlists, written again at every run
$(SCAN_BRANCH)/chains.f: FORCE $(BRANCH_NETLIST)
	mkdir -p $(@D)
	$(NETLIST_MAP) chains --netlist $(BRANCH_NETLIST) --top ubc_branch --json $(@D)/chains.json --args $@ | tee $(@D)/chains.txt

$(SCAN_TOP)/chains.f: FORCE $(TOP_NETLIST) $(BRANCH_NETLIST)
	mkdir -p $(@D)
	$(NETLIST_MAP) chains --netlist $(TOP_NETLIST) --top ubc_top --partition $(BRANCH_NETLIST) \
	  --json $(@D)/chains.json --args $@ | tee $(@D)/chains.txt

# Scan shift at each level
scan-branch: $(SCAN_BRANCH)/chains.f
	@echo "scan shift of $(BRANCH_NETLIST)"
	status=0; $(call scan_simulate,$(BRANCH_NETLIST),0,$<,$(SCAN_BRANCH)/scan.log) || status=$$?; \
	  grep -E -m 40 '^(chain|SCAN|ERROR)' $(SCAN_BRANCH)/scan.log; \
	  grep -q '^SCAN PASS' $(SCAN_BRANCH)/scan.log && exit $$status

scan-top: $(SCAN_TOP)/chains.f
	@echo "scan shift of $(TOP_NETLIST) with $(BRANCH_NETLIST) in each partition"
	status=0; $(call scan_simulate,$(BRANCH_NETLIST) $(TOP_NETLIST),1,$<,$(SCAN_TOP)/scan.log) || status=$$?; \
	  grep -E -m 60 '^(chain|SCAN|ERROR)' $(SCAN_TOP)/scan.log; \
	  grep -q '^SCAN PASS' $(SCAN_TOP)/scan.log && exit $$status

# Four-state runs of the top testbench on the netlists, with the pair's
# outputs unknown whenever its supply may be off
$(FOUR_STATE)/clamp_probes.svh: FORCE $(TOP_NETLIST) $(BRANCH_NETLIST)
	mkdir -p $(@D)
	$(NETLIST_MAP) clamps --netlist $(TOP_NETLIST) --partition $(BRANCH_NETLIST) \
	  --scope ubc_netlist_tb.bench.dut --out $@

netlist-sim: netlist-pair netlist-bist

netlist-pair netlist-bist: netlist-%: $(FOUR_STATE)/clamp_probes.svh
	@echo "four-state run $* on $(TOP_NETLIST) with $(BRANCH_NETLIST) in each partition"
	status=0; $(call netlist_simulate,$(BRANCH_NETLIST) $(TOP_NETLIST) $(NETLIST_BENCH),$(FOUR_STATE),+test=$* $(NETLIST_PLUSARGS) +period_ns=7.27,$(FOUR_STATE)/$*.log) || status=$$?; \
	  grep -E -m 40 '^(ERROR|netlist|BENCH|NETLIST|BIST|FIGURE|checked)' $(FOUR_STATE)/$*.log; \
	  grep -q '^BENCH PASS' $(FOUR_STATE)/$*.log && grep -q '^NETLIST PASS' $(FOUR_STATE)/$*.log && exit $$status

# Bad copies, each of which must fail. The benches take the chain map and the
# clamp probes of the good netlist, so the simulation itself meets the fault.
netlist-bad: netlist-bad-link netlist-bad-ports netlist-bad-test-mode netlist-bad-clamp netlist-bad-output

netlist-bad-link: $(SCAN_BRANCH)/chains.f
	mkdir -p $(BAD)
	python3 tests/cases/scan_link_broken.py $(BRANCH_NETLIST) $(BAD)/link_broken.v --chain 2 --position 100
	! $(NETLIST_MAP) chains --netlist $(BAD)/link_broken.v --top ubc_branch --json $(BAD)/link_broken.json \
	  --args $(BAD)/link_broken.f > $(BAD)/link_broken_map.log 2>&1
	cat $(BAD)/link_broken_map.log
	! $(call scan_simulate,$(BAD)/link_broken.v,0,$<,$(BAD)/link_broken.log)
	grep -E '^(chain|SCAN)' $(BAD)/link_broken.log
	grep -q '^chain 2 on clk_dsp: .* measured none' $(BAD)/link_broken.log
	@echo "the chain map and the scan shift both fail on a cut link, as they must"

netlist-bad-ports:
	mkdir -p $(BAD)
	python3 tests/cases/scan_ports_swapped.py $(TOP_NETLIST) $(BAD)/ports_swapped.v
	! $(NETLIST_MAP) chains --netlist $(BAD)/ports_swapped.v --top ubc_top --partition $(BRANCH_NETLIST) \
	  --json $(BAD)/ports_swapped.json --args $(BAD)/ports_swapped.f > $(BAD)/ports_swapped.log 2>&1
	cat $(BAD)/ports_swapped.log
	grep -q 'runs through .*u_branch1' $(BAD)/ports_swapped.log
	python3 tests/cases/scan_ports_swapped.py --inputs-only $(TOP_NETLIST) $(BAD)/inputs_swapped.v
	! $(NETLIST_MAP) chains --netlist $(BAD)/inputs_swapped.v --top ubc_top --partition $(BRANCH_NETLIST) \
	  --json $(BAD)/inputs_swapped.json --args $(BAD)/inputs_swapped.f > $(BAD)/inputs_swapped.log 2>&1
	cat $(BAD)/inputs_swapped.log
	grep -q 'leaves at scan_out' $(BAD)/inputs_swapped.log
	@echo "the chain map fails on partitions with swapped scan ports, as it must"

netlist-bad-test-mode: $(SCAN_TOP)/chains.f
	mkdir -p $(BAD)
	python3 tests/cases/scan_pair_reset_ungated.py $(TOP_NETLIST) $(BAD)/test_mode_ignored.v --partition $(BRANCH_NETLIST)
	! $(call scan_simulate,$(BRANCH_NETLIST) $(BAD)/test_mode_ignored.v,1,$<,$(BAD)/test_mode_ignored.log)
	grep -E '^(chain|SCAN)' $(BAD)/test_mode_ignored.log
	grep -Eq '^chain 8 on clk_dsp: .* [1-9][0-9]* errors' $(BAD)/test_mode_ignored.log
	grep -q '^chain 0 on clk_dsp: .* 0 errors' $(BAD)/test_mode_ignored.log
	@echo "the scan shift fails when pair control ignores test_mode, as it must"

netlist-bad-clamp: $(FOUR_STATE)/clamp_probes.svh
	mkdir -p $(BAD)
	python3 tests/cases/clamp_removed.py $(TOP_NETLIST) $(BAD)/clamp_removed.v --partition $(BRANCH_NETLIST)
	! $(NETLIST_MAP) clamps --netlist $(BAD)/clamp_removed.v --partition $(BRANCH_NETLIST) \
	  --scope ubc_netlist_tb.bench.dut --out $(BAD)/clamp_removed.svh > $(BAD)/clamp_removed_map.log 2>&1
	cat $(BAD)/clamp_removed_map.log
	! $(call netlist_simulate,$(BRANCH_NETLIST) $(BAD)/clamp_removed.v $(NETLIST_BENCH),$(FOUR_STATE),+test=pair +period_ns=7.27,$(BAD)/clamp_removed.log)
	grep -E '^(netlist|NETLIST)' $(BAD)/clamp_removed.log
	grep -q "failures of kind 'clamp'" $(BAD)/clamp_removed.log
	@echo "the clamp map and the four-state run both fail on a missing clamp, as they must"

netlist-bad-output: $(FOUR_STATE)/clamp_probes.svh
	mkdir -p $(BAD)
	python3 tests/cases/output_undriven.py $(TOP_NETLIST) $(BAD)/output_undriven.v --port tap_tdo
	! $(call netlist_simulate,$(BRANCH_NETLIST) $(BAD)/output_undriven.v $(NETLIST_BENCH),$(FOUR_STATE),+test=pair +period_ns=7.27,$(BAD)/output_undriven.log)
	grep -E '^(netlist|NETLIST)' $(BAD)/output_undriven.log
	grep -q "failures of kind 'clk_ring control'" $(BAD)/output_undriven.log
	@echo "the four-state run fails on a floating control output, as it must"
include tb/bist.mk
