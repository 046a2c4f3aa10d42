# Bad copies of the patched sources for the start-bound checks of the
# patched bench. Each copy takes one patch from tests/cases, and its run
# must fail with the message given, or the target fails.

ECO_BENCH_BAD = $(BUILD)/eco/bench_bad

# $(call eco_bench_case,NAME,PATCH,PLUSARGS,MESSAGE)
define eco_bench_case
	rm -rf $(ECO_BENCH_BAD)/$(1)
	mkdir -p $(ECO_BENCH_BAD)/$(1)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BENCH_BAD)/$(1)/
	patch -s -d $(ECO_BENCH_BAD)/$(1) -p1 < $(2)
	! $(call simulate,$(subst $(ECO_SRC)/,$(ECO_BENCH_BAD)/$(1)/,$(ECO_TOP_RTL) $(ECO_BENCH_FILES)),ubc_tb,$(3) +period_ns=7.27) > $(ECO_BENCH_BAD)/$(1)/sim.log 2>&1
	grep -m1 "$(4)" $(ECO_BENCH_BAD)/$(1)/sim.log
endef

.PHONY: eco-bench-bad
eco-bench-bad: $(ECO_SRC)/patched
	$(call eco_bench_case,window11,tests/cases/eco_monitor_window11.patch,+test=start_bound_five,START_BOUND still reads 0)
	$(call eco_bench_case,window13,tests/cases/eco_monitor_window13.patch,+test=start_bound_four,START_BOUND reads 1 in read)
	$(call eco_bench_case,window13_hazards,tests/cases/eco_monitor_window13.patch,+test=underrun +then=hazards,after the hazard cases: station 4 register 00000010 reads 00000fc0)
	$(call eco_bench_case,every_subcarrier,tests/cases/eco_monitor_every_subcarrier.patch,+test=workload,START_BOUND reads 1 at the end)
	$(call eco_bench_case,frame_only,tests/cases/eco_monitor_frame_only.patch,+test=start_bound_idle,with no frame since reset.*START_BOUND still reads 0)
	$(call eco_bench_case,late,tests/cases/eco_monitor_late.patch,+test=start_bound_clear,FLAG_CLEAR cleared one of ALIGN_ERROR and START_BOUND)
	$(call eco_bench_case,clear_wins,tests/cases/eco_monitor_clear_wins.patch,+test=start_bound_clear,FLAG_CLEAR cleared one of ALIGN_ERROR and START_BOUND)
	$(call eco_bench_case,clear_by_drop,tests/cases/eco_monitor_clear_by_drop.patch,+test=start_bound_clear,FLAG_CLEAR of bits 1 to 4 with START_BOUND set)
	$(call eco_bench_case,drop_by_bit11,tests/cases/eco_monitor_drop_by_bit11.patch,+test=start_bound_clear,FLAG_CLEAR of START_BOUND alone)
	$(call eco_bench_case,snapshot_live,tests/cases/eco_monitor_snapshot_live.patch,+test=start_bound_snapshot,ALIGN_ERROR and START_BOUND differ)
	$(call eco_bench_case,history_kept,tests/cases/eco_monitor_history_kept.patch,+test=start_bound_dsp_reset,four starts before rst_dsp_n and one after: START_BOUND reads 1)
	$(call eco_bench_case,incomplete_shown,tests/cases/eco_monitor_incomplete_shown.patch,+test=start_bound_dsp_reset,STATUS during rst_dsp_n with START_BOUND set)
	$(call eco_bench_case,ring_reset_clears,tests/cases/eco_monitor_ring_reset_clears.patch,+test=start_bound_ring_reset,START_BOUND not shown again)
	$(call eco_bench_case,pair_off_clears,tests/cases/eco_monitor_pair_off_clears.patch,+test=start_bound_pair,START_BOUND with the pair off)
	$(call eco_bench_case,stimulus_bound,tests/cases/bench_start_bound.patch,+test=underrun +then=hazards,stimulus out of bounds)
